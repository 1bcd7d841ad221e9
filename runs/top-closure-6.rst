top-closure-6: the SRAM inputs judged again after the antenna rounds (unfinished)
================================================================================

The top's route stage ran again from the global route of ``top-closure-5``,
at 6 threads in a scratch copy of that build, with the change of
``flow/delphinus_mod/detail_route.tcl`` that this run was to try. The run did
not reach its end: the kernel stopped the router for want of memory while the
machine also ran six sign-off runs, in the reroute of the change's first
antenna round::

    Out of memory: Killed process 7835 (openroad.bin) total-vm:5603636kB, anon-rss:4948228kB

Change
------

After the shared route-stage repair and its antenna rounds, still in the
router's session, the top extracts the routes again, takes every net that
breaks a limit or reaches a pattern SRAM's input above nine tenths of the
SRAM's 0.5952 ns, buffers each at its driver with an ``sg13g2_buf_8``,
routes those nets again, and repeats antenna repair up to three rounds. The
routing obstructions over the lanes' side margins, which the shared stage
deletes at its end, stand again while it routes.

What it showed before it stopped
--------------------------------

Up to the shared repair the run repeated ``top-closure-5`` exactly: as routed
setup -0.014 ns, hold +0.005 ns at the fast corner, 21 nets over a limit, 60
nets routed again, three antenna rounds. This supports that detailed routing
gives the same result at 6 and 8 threads here. The new step then found::

    Repair after antennas: 10 nets over a limit or over nine tenths of an SRAM input's

the six nets behind the sign-off misses of ``top-closure-5`` (``net13560``
and ``net13788`` among them) and four more above 0.536 ns. It buffered all
ten, legalized the buffers, and the router ended without violations in about
three minutes. The first antenna round inserted 4 diodes, and the kernel
stopped the reroute after it.

Not run: the rest of the route stage, the final stage, and any sign-off. The
slews that the change gives at the SRAM inputs are not measured.
