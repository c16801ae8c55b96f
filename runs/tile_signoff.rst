Tile sign-off
=============

Run tile-05 is the whole sign-off run of the tile on commit f3ec65d with the GDS rule of the
Makefile fixed (below), which the commit carrying this record adds. It includes the dispatch
credit fix. Verdict: SIGNOFF PASS, 27
checks passed, and frozen, macros, antenna, rebuilt, levels, faults and record not applicable.

Run tile-06 is the tile's whole run within ``make signoff`` in a fresh clone of commit c5413f8
(see the top's sign-off record, run top-09). The clone's clean build gave the same DEF, netlist
and Liberty views as run tile-05's, and the run ended in SIGNOFF PASS with 28 checks passed; its
record check passed all 17 figures against those that tile-05 wrote to ``runs/signoff.csv``.

The first whole run after the credit fix failed drc and lvs: 92,625 cells differed between the GDS
and the database, because the GDS rule depended on the DEF, which has no recipe of its own, so
make kept the GDS of the earlier layout. The GDS now depends on the final database too. No other
check changed between the two runs.

Lines from the report
---------------------

.. code-block:: text

   slack     setup/func/SS                pass  0.1379 ns (at least 0), u_loop.pick_lane1[120]$_SDFF_PP0_/QN to u_dispatch.quad1[108]$_SDFF_PP0_/D
   slack     output_setup/func/SS         pass  0.16391 ns (at least 0), rst_n to in_credit
   slack     hold/func/SS                 pass  0.034538 ns (at least 0), u_test.test_payload[109]$_SDFF_PP0_/QN to u_test.split_entry[102]$_SDFF_PP0_/SI
   slack     output_hold/func/SS          pass  0.071745 ns (at least 0), rst_n to in_credit
   slack     output_setup/func/TT         pass  0.19629 ns (at least 0), rst_n to in_credit
   slack     setup/func/TT                pass  0.37241 ns (at least 0), u_dispatch.credit[2]$_SDFF_PP0_/QN to u_input_buffer.fill[3]$_SDFF_PP0_/D
   slack     hold/func/TT                 pass  0.020786 ns (at least 0), u_test.test_payload[109]$_SDFF_PP0_/QN to u_test.split_entry[102]$_SDFF_PP0_/SI
   slack     output_hold/func/TT          pass  0.046754 ns (at least 0), rst_n to in_credit
   slack     output_setup/func/FF         pass  0.21407 ns (at least 0), rst_n to in_credit
   slack     setup/func/FF                pass  0.45933 ns (at least 0), in_data[80] to in_data_q[80]$_SDFF_PP0_/D
   slack     hold/func/FF                 pass  0.010101 ns (at least 0), u_dispatch.quad1[126]$_SDFF_PP0_/QN to u_loop.pick_lane1[121]$_SDFF_PP0_/SI
   slack     output_hold/func/FF          pass  0.032588 ns (at least 0), rst_n to in_credit
   slack     setup/shift/SS               pass  5.7648 ns (at least 0), in_data[80] to in_data_q[80]$_SDFF_PP0_/D
   slack     setup/shift/TT               pass  5.836 ns (at least 0), in_data[80] to in_data_q[80]$_SDFF_PP0_/D
   slack     setup/shift/FF               pass  5.8713 ns (at least 0), in_data[80] to in_data_q[80]$_SDFF_PP0_/D
   clocks    tree/func                    pass  3802 clock pins
   clocks    port_skew/func/SS/clk        pass  0.005138 ns (at most 0.0444), test_enable[1]$_SDFF_PP0_/CLK at 0.1868, mean 0.1816; 0 of 395 port registers ov
   clocks    slew/func/TT                 pass  27.637 ps (at most 60), u_input_buffer.g_entry[4].stored[69]$_SDFF_PP0_/CLK; 0 of 3802 pins over
   clocks    port_skew/func/TT/clk        pass  0.0029124 ns (at most 0.0444), test_enable[1]$_SDFF_PP0_/CLK at 0.1307, mean 0.1278; 0 of 395 port registers o
   clocks    port_skew/func/FF/clk        pass  0.0035897 ns (at most 0.0444), in_data_q[88]$_SDFF_PP0_/CLK at 0.09444, mean 0.09802; 0 of 395 port registers 
   ir        drop/VDD                     pass  0.14643 % (at most 0.6), 1.02 mV at clkbuf_leaf_14_clk (61.668, 14.31)
   ir        drop/VSS                     pass  0.15943 % (at most 0.6), 1.12 mV at clkbuf_leaf_2_clk (61.56, 14.58)
   power     annotated                    pass  100 % (at least 95), of 45891 pins
   power     total                        pass  2.575 mW on the run test=workload,seed=1, mode func, corner TT
   power     period/clk                   pass  the workload test=workload,seed=1 runs clk at 0.888 ns, and the mode func signs it off at 0.888 ns
   drc       gds/wires                    pass  0 wires, vias or pins of the database are missing from the GDS
   drc       gds/cells                    pass  0 cells differ between the GDS and the database
   drc       deck                         pass  ran 258 rules; markers in /var/cache/srr/build/signoff/srr_tile/drc/violations.txt
   lvs       gds/wires                    pass  0 wires, vias or pins of the database are missing from the GDS
   lvs       gds/cells                    pass  0 cells differ between the GDS and the database
   lvs       wells                        pass  0 n-wells reach no tap (fill every row)
   lvs       devices                      pass  0 shapes on device layers are drawn over the cells
   lvs       ports                        pass  0 of 407 ports lack their label on their pin
   lvs       shorts                       pass  0 shorts
   lvs       opens                        pass  0 of 11747 nets open
   routing   inside                       pass  0 signal nets have a wire or pin wholly outside the die
   routing   opens                        pass  0 of 11745 signal nets open
   routing   rules                        pass  0 violations
   routing   shorts                       pass  0 shorts
   routing   top_layer                    pass  0 nets above M6
   routing   top_supply_layer             pass  0 nets above M6
   placement placed                       pass  0 instances are not placed
   placement inside                       pass  0 cells lie outside the die
   placement legal                        pass  check_placement: clean
   placement taps                         pass  12.42 um (at most 30), from _07875_ at (63.45, 1.08) to a tap; 0 cells are too far
   coverage  pragmas                      pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
   coverage  lines                        pass  96.183 % (at least 90), 252 of 262 covered; not rtl/srr_tile_loop.sv:250, rtl/srr_tile_loop.sv:251, rtl/srr_ti
   coverage  branches                     pass  97.849 % (at least 90), 91 of 93 covered; not rtl/srr_tile_loop.sv:245 (else), rtl/srr_tile_loop.sv:273 (else)
   mutants   all                          pass  90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 3 set aside); see /var/cache/srr/build/signof
   mutants   control                      pass  95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see /var/cache/srr/build/signoff/srr_tile/mu
   SIGNOFF PASS srr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures: 8,116 synthesized cells, die 3,967.8 um2, core 3,633 um2, cell area 2,111 um2, wire
51,395 um, power 2.575 mW on the workload run at TT, setup slack +137.9 ps, hold slack +10.1 ps.

Not covered by this run: flat timing across the tile boundary at the top, and the tile's drop
under the top's own grid (the top's ir check covers the tiles as blocks). The DRC deck ran on
36 of the die's 52 windows of 10 um, as the command samples them.
