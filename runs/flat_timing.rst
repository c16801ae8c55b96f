Flat timing across the tile boundary
====================================

The project's flat timing check reads the top's netlist, the tile's netlist under each of the eight
tile instances, the top's parasitics and the tile's parasitics under each instance, and times the
whole hierarchy with the top's constraints of one mode at one corner in each router session. The
tile's own constraints are not read. They hold its clock, derates, scan pin cases and port budgets,
and the flat run replaces those budgets with the real paths from the top's clocks and ports.

Port budgets
------------

The top's port budgets count from the register nearest the mean clock arrival, which the
constraints find among the registers of the design they are read on. The layout and sign-off time
the top with each tile as a macro, so the mean there is taken over the top's own 8,178 registers on
``clk``. Read on the flat netlist, the same constraints would also take in the tiles' 30,416
registers, which arrive earlier than the top's. At FF the mean falls from 300.6 to 290.0 ps, at
SS from 481.4 to 469.3 ps, and the nearest register is a tile's.

The check therefore disables the pins that each tile's ``clk`` drives inside the tile (the root
buffer of its clock tree) while it reads the constraints, and enables them again before any
timing, so that no tile register is clocked while the mean is taken. None of the top's registers
changes its clock arrival with this, at SS or FF. The check then writes the constraints as read
(``MODE.CORNER.rpt.sdc``), lists the register that each clock's budgets count from, and fails if
one of them lies inside a tile.

Run
---

``make check-flat-timing LEVEL=srr_top`` in func and shift mode at SS and FF, on the layout of
commit 1574a48, rebuilt. It is the layout of release 1.0's run top-12 (global route 499 overflowed
tracks on 484 edges). The netlists and parasitics are the ones that sign-off exported when its
slack check was run alone on this layout (its parasitics check alone for the tile). "Before" is
the check of commit 1574a48, with the tiles' registers in the mean. "After" is the check with
them left out. Each session took about 7 s on 4 threads and at most 1.2 GB.

====================== ================================ =====================================
Input                  MD5                              Sign-off export
====================== ================================ =====================================
top netlist            096b390180031a580b2e4d27eea78efe ``srr_top/layout/final.v``
tile netlist           63924601da1eb11247ae9e3fe5abd454 ``srr_tile/layout/final.v``
top parasitics         b5e9020ea49112cd60c8f0fe114d0138 ``srr_top/parasitics/SS.spef`` and
                                                        ``FF.spef``
tile parasitics        924f23b8d4d78fbd88dbd1fbac22df0b ``srr_tile/parasitics/SS.spef`` and
                                                        ``FF.spef``
====================== ================================ =====================================

The SS and FF parasitics of each export are one extraction under two names (the files are equal
byte for byte), so the two corners differ in their libraries alone.

Results
-------

Slack in ps, before and after. "Into" and "out of" count the paths through the tiles' pins other
than ``clk``. The sign-off column is sign-off's slack check on the same layout, which reads the
figures of run top-12.

====== ====== ======== ======== ======== ========
Mode   Corner Check    Before   After    Sign-off
====== ====== ======== ======== ======== ========
func   SS     setup    +21.0    +16.6    +18.7
func   SS     hold     +18.6    +25.2    +25.2
func   FF     setup    +224.0   +230.0   +229.8
func   FF     hold     -2.1     +7.7     +7.7
shift  SS     setup    +2608.8  +2608.8  +2617.4
shift  SS     hold     +18.6    +25.2    +25.2
shift  FF     setup    +2795.4  +2795.4  +2800.2
shift  FF     hold     -2.1     +7.7     +7.7
====== ====== ======== ======== ======== ========

Across the tile boundary, before/after:

====== ====== ============= ============= ============= =============
Mode   Corner Setup into    Hold into     Setup out of  Hold out of
====== ====== ============= ============= ============= =============
func   SS     +151.0/+141.3 +30.2/+44.7   +55.0/+69.5   +80.2/+81.1
func   FF     +336.0/+325.6 +0.0/+10.8    +280.0/+274.4 +20.1/+26.9
shift  SS     +4618/+4608   +30.2/+44.7   +4567/+4582   +80.2/+81.1
shift  FF     +4803/+4793   +0.0/+10.8    +4792/+4786   +20.1/+26.9
====== ====== ============= ============= ============= =============

The worst paths between registers across the boundary do not depend on the port budgets and are
the same before and after: setup +181.6 ps at SS, hold into a tile +68.1 ps and out of a tile
+33.9 ps at FF.

Before, at FF in both modes:

.. code-block:: text

   port budgets of clk count from u_tile2/u_loop.next_payload[78]$_SDFF_PP0_/CLK
   FAIL hold overall: worst slack -2.1 ps, rast1_data[59] -> g_port[1].u_port.r1_data[59]$_DFF_P_/D
   hold into the tiles: worst slack 0.0 ps, disp3_credit[1] -> u_tile3/u_dispatch.credit_return[1]$_SDFF_PP0_/D, 0 of 1000 endpoints negative
   flat timing func fast: FAIL (1 failed of 6)

After:

.. code-block:: text

   port budgets of clk count from u_neighbour.entry[202]$_DFF_P_/CLK
   hold overall: worst slack 7.7 ps, u_slot3.tile_test_enable[2]$_DFF_P_/QN -> u_slot3.tile_test_enable[1]$_DFF_P_/SI
   hold into the tiles: worst slack 10.8 ps, disp3_credit[1] -> u_tile3/u_dispatch.credit_return[1]$_SDFF_PP0_/D, 0 of 1000 endpoints negative
   flat timing func fast: PASS (0 failed of 7)

Hold now equals sign-off's in both modes at both corners, +7.7 ps at FF on the scan hop in
``u_slot3`` as in run top-12. Setup does not quite. The check picks its reference register from
the router's own clock arrivals, and sign-off picks another register within 0.2 ps of the mean
(``u_slot6.tile_data[62]`` at SS, ``g_port[0].u_port.g_entry[2].payload[51]`` at FF, where the
check has ``g_distribution[1].u_distribution.d1_data[108]`` and ``u_neighbour.entry[202]``). The
two registers' mean arrivals agree within 0.15 ps, but at SS the check's register arrives 2.1 ps
later on its late edge (516.9 against 514.8 ps), so func setup on ``rast0_data[111]`` to
``g_port[0].u_port.r1_up_y[11]`` reads +16.6 ps where sign-off reads +18.7 ps. In shift at SS the
worst setup is ``u_tap.tdo`` to ``tap_tdo`` against the same ``tck`` register in both
(``u_tap.dr_shift[31]``), and the two timers time that register's clock path differently
(10,135.1 ps with 9.7 ps of reconvergence credit in the check, 10,143.7 ps in sign-off). Neither
difference involves the tiles.

Bad input
---------

``tests/cases/flat_timing_tile_anchor.sdc`` enables the tiles' clock entries again and reads the
func constraints, so that the mean takes in the tiles' registers. In
``tests/cases/run_check_cases.sh`` the check fails at FF:

.. code-block:: text

   port budgets of clk count from u_tile2/u_loop.next_payload[78]$_SDFF_PP0_/CLK, a register of u_tile2
   FAIL port budgets: 1 of 3 reference registers lie inside a tile
   FAIL hold overall: worst slack -2.1 ps, rast1_data[59] -> g_port[1].u_port.r1_data[59]$_DFF_P_/D
   flat timing func fast: FAIL (2 failed of 7)

``tests/cases/flat_timing_tight_clock.sdc`` reads the func constraints and sets the core clock to
500 ps. The check fails at SS:

.. code-block:: text

   FAIL setup overall: worst slack -371.4 ps, rast0_data[111] -> g_port[0].u_port.r1_up_y[11]$_DFF_P_/D
   FAIL setup into the tiles: worst slack -246.7 ps, scan_in[20] -> u_tile3/in_data_q[5]$_SDFF_PP0_/SI, 115 of 1000 endpoints negative
   FAIL setup out of the tiles: worst slack -318.5 ps, u_tile3/u_dispatch.quad0[75]$_SDFF_PP0_/QN -> disp3_quad[75], 1000 of 1000 endpoints negative
   flat timing func slow: FAIL (3 failed of 7)

Of the 19 cases of ``tests/cases/run_check_cases.sh`` on this layout, 17 pass, the three flat
timing cases among them. ``floorplan_clock_off_centre`` and ``floorplan_wide_channel`` fail as
they should but not with their expected words, since the check reads 4.986 um and 12.332 um where
the cases expect 5.0 and 12.338. Run through ``make checks-cases``, the cases take the level
variables of the calling make (``BUILD``, ``SETTINGS``), so the MBIST case and three of the top's
floorplan cases read the tile's build or settings and fail without their expected words.

Earlier run
-----------

On the layout of run top-08 (sign-off run top-11 and tile-06 exports, commit ec97348), the check
with the tiles' registers in the mean counted the port budgets from
``u_tile6/u_input_buffer.g_entry[4].stored[109]/CLK`` and missed by 1.3 ps at FF in shift mode, on
the removal check of ``rst_n`` at ``u_ready_reset_sync.stage1``. Run again with the constraints that
sign-off had written out for run top-11, every check passed and the flat hierarchy read sign-off's
worst figures within 0.1 ps.

Not covered
-----------

- TT is not timed, and FF uses the one extraction that sign-off made, not a minimum-RC one.
- A boundary group counts at most 1000 endpoints, so "0 of 1000 endpoints negative" covers the
  1000 worst.
- The reference register is the router's pick among the top's registers. Where several lie within
  a fraction of a picosecond of the mean, it can differ from sign-off's, and the port setup
  figures then differ by up to the registers' spread between early and late arrival (2.1 ps here).

Release 3.0 (runs top-14 and tile-09)
-------------------------------------

The release run's check passed in both modes at SS and FF, on the netlists and sign-off parasitics
of runs top-14 and tile-09. At SS in func the budgets of ``clk`` counted from
``u_neighbour.n1_up[151]``, and the worst setup was +30.7 ps (``rast2_data[120]`` into
``g_port[2].u_port.r1_up_y[9]``), where sign-off read +31.2 ps on the same path. At FF hold was
+9.0 ps overall (a scan hop in the neighbour unit), +17.6 ps into a tile (``disp5_credit[0]``) and
+23.2 ps out of one (``disp4_quad[196]``), the same in shift mode. Setup out of the tiles at SS was
+49.0 ps (``disp2_quad[58]``) and into them +151.5 ps.
