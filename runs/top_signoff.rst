Top sign-off
============

Run top-07 is the whole sign-off run of the top on commit 16bd765 with the tile's views and GDS
of run tile-05. The layout is run top-06's.

Timing passes in both modes at every corner, on extracted parasitics, although the flow's own
extraction of the same layout read -56.7 ps on the D1 registers of queue 4. Worst paths from the
sign-off reports:

========== ====== ============ =================================================================
Mode       Corner Slack (ps)   Path
========== ====== ============ =================================================================
func       SS     setup +3.3   rast0_data[2] to g_port[0].u_port.r1_data[2]
func       SS     hold +16.8   port 0's skid FIFO entry to port 1's (scan hop)
func       TT     setup +160.2 rast0_data[2] to g_port[0].u_port.r1_data[2]
func       FF     hold +5.9    d1_data of queue 6 to d1_data of queue 7 (scan hop)
shift      SS     setup +2654  u_tap.tdo to tap_tdo
shift      FF     hold +5.9    as func
========== ====== ============ =================================================================

Lines from the report
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 105 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 454 s
   PASS  bench        17 of 17 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 917 s
   FAIL  crossings    1 of 2 items passed, 975 s
           fail unlisted/func: 218 crossings with no [[crossing]] entry: presetn (asynchronous) to u_config_core.u_pclk_reset_sync.stage1 (clk), presetn (asynchron
   PASS  gatesim      24 of 24 items passed, 995 s
   PASS  lvs          7 of 7 items passed, 1056 s
   PASS  placement    4 of 4 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  grid         7 of 7 items passed, 1485 s
   FAIL  electrical   7 of 13 items passed, 2533 s
           fail slew/func/SS: 8 pins over; worst rebuffer22810/A 0.4423 ns (at most 0.32), rebuffer11086/A 0.3905 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2535 s
   PASS  slack        45 of 45 items passed, 2536 s
   PASS  corners      11 of 11 items passed, 2536 s

Misses and causes
-----------------

Electrical: eight pins exceed the 320 ps slew limit at SS, the worst 442 ps at rebuffer22810/A.
They are rebuffers that setup repair at global route put on long band wires; design repair was
dropped at global route because it buffered 6,826 long wires and cost 740 ps of setup (run
top-05). A slew repair of these few nets as an ECO on the routed database is the next step.

Crossings: the run found 218 crossings with no entry. The entries were added after the run: the
configuration and MBIST handshake levels as synchronizers, the transfer word and the fail levels
as qualified data, the three reset pins into their synchronizers, and the ready and pready gates
that the reset synchronizers assert at once (R5) as "other", which sign-off prints as not
verified. A crossings-only run with the entries (build/signoff/top_crossings) then passed.

Flat timing across the tile boundary
------------------------------------

The project's own check read the top's and the tiles' final netlists and the sign-off
parasitics of both levels (func mode):

.. code-block:: text

   setup into the tiles: worst slack 159.8 ps, scan_in[20] -> u_tile3/in_data_q[5]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   hold into the tiles: worst slack 49.5 ps, scan_in[29] -> u_tile5/in_data_q[45]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   setup out of the tiles: worst slack 67.8 ps, u_tile2/u_dispatch.quad0[108]$_SDFF_PP0_/QN -> disp2_quad[108], 0 of 1000 endpoints negative
   hold out of the tiles: worst slack 83.6 ps, u_tile3/u_dispatch.quad0[26]$_SDFF_PP0_/QN -> disp3_quad[26], 0 of 1000 endpoints negative
   flat timing slow: PASS (0 failed of 4)
   setup into the tiles: worst slack 336.0 ps, disp6_credit[0] -> u_tile6/u_dispatch.credit_return[0]$_SDFF_PP0_/D, 0 of 1000 endpoints negative
   hold into the tiles: worst slack 8.3 ps, scan_in[17] -> u_tile2/in_data_q[45]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   setup out of the tiles: worst slack 262.8 ps, u_tile2/u_dispatch.quad0[8]$_SDFF_PP0_/QN -> disp2_quad[8], 0 of 1000 endpoints negative
   hold out of the tiles: worst slack 32.3 ps, u_tile3/u_dispatch.quad0[50]$_SDFF_PP0_/QN -> disp3_quad[50], 0 of 1000 endpoints negative
   flat timing fast: PASS (0 failed of 4)
   flat timing srr_top: PASS

Not finished in this run when the record was written: clocks, routing, power, ir, macros, sdc,
constrained, exceptions, levels, goals and record. The timing audit of func mode at SS had run
for over 15 minutes on one thread.
