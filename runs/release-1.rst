release-1: release runs of the lane and a clean-checkout build
==============================================================

This record covers the release bars at the lane and the first ``make signoff``
from a clean checkout, both on commit 928af4f.

Lane release runs
-----------------

``make signoff-runs SIGNOFF_LEVELS=filter_lane SIGNOFF_FLAGS=--release`` ran
the three variants on the lane's layout of run ``closure-7``, whose stage
stamps match the committed flow. Each passes the release bars, which also
compare the figures with the record of ``closure-7``:

.. list-table::
   :header-rows: 1

   * - Variant
     - Verdict
   * - ``workload``
     - SIGNOFF PASS, 31 passed; not applicable: ``frozen``, ``rebuilt``, ``levels``
   * - ``virus``
     - SIGNOFF PASS, 31 passed; not applicable: ``frozen``, ``rebuilt``, ``levels``
   * - ``virus_half``
     - SIGNOFF PASS, 31 passed; not applicable: ``frozen``, ``rebuilt``, ``levels``

The figures equal those of ``closure-7``: setup +0.134 ns, hold +0.0014 ns at
the fast corner, 74.76 mW under the virus.

The top's release runs were started beside its ``--record`` runs of
``top-closure-5`` and stopped once those failed the electrical check, since
a release run cannot pass with that item open.

A clean checkout
----------------

A fresh clone of commit 928af4f, with ``build/`` a link to an empty folder,
ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` as one command. A
first start with ``--release --record`` ended at once, since the command
refuses that pair::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

What the clean build showed before the session's end stopped it:

- The lane, synthesized, placed and routed from nothing at 4 threads, came
  out byte for byte as the layout of ``closure-7`` (built at 8 threads and
  routed at 6): ``6_final.def`` and ``6_final.v`` have the same MD5 sums.
- Its three sign-off runs ended SIGNOFF PASS, 30 passed, while the top was
  built.
- The top, routed at 4 threads, differs from ``top-closure-5``'s (routed at
  8): its flow read setup +0.080 ns and hold +0.007 ns at the fast corner
  (+0.079 and +0.006 in ``top-closure-5``). Its sign-off runs were still in
  DRC when the session ended, and the top is expected to fail the same
  electrical item.

So ``make signoff`` runs from a clean checkout as one command, but it has not
yet run to its end in one session; the chain takes about six hours with
three variants of a sign-off run a level.
