top-closure-1: the top at the frozen outline with the new grid, to global route
==============================================================================

The top ran from synthesis at commit 8e0263e's RTL (flow at b2a7a09 and
later) on 8 threads, at 3,905.28 x 1,954.26 um, with the grid fed from the
taps to the lanes' north bars and south feed rows, the SRAM outputs captured
beside their pins and a repeater under each lane input. The lane's views came
from its global route in run ``closure-1``, since that run did not finish, so
this run was meant to find the top's own problems, not to reach GDS.
Synthesis gave 14,048 cells (12,798 without buffers and ties).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clock tree, after repair
     - +0.296
     - 0
     - +0.330
     - +0.102
   * - global route
     - -0.509
     - -0.940
     - +0.267
     - +0.042

Global routing converged without overflow after 21 extra iterations, with
TopMetal1 at 1.1% of its tracks. The floorplan put the ten tap pins on the
5 nm grid (VDD at 390.530, 1,952.640 and 3,514.750 um on the north edge,
1,171.585 and 2,733.695 um on the south edge), placed 256 SRAM output cells
beside their pins and 921 repeaters under the lanes' inputs, and the global
route stage fixed 928 diodes in the rows under the lanes and closed the 2,388
gaps between them.

The two failing endpoints are the table broadcast into ``u_lane0`` and
``u_lane1``::

    u_reg_bank.tbl_wdata[15]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)   0.827 pF  1.459 ns  1.077
    place12755/X (sg13g2_buf_1)                               0.134 pF  0.852 ns  4.795
    lane_input_buffer_4013526/X (sg13g2_buf_2)                                    0.454
    u_lane0/tbl_wdata[15]                                     -0.509 slack

A ``buf_1`` drives the broadcast across half the die in 4.8 ns, within the
kit's 2.5 ns transition limit, so repair left it. The top's flow constraints
now limit transitions to 1.2 ns for repair (sign-off still judges the kit's
limit), and the top runs again from synthesis on the lane's final views.
