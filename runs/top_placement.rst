Top placement
=============

Runs top-01 to top-03 placed the top on the placed tile's views, with the tiles as black boxes in
synthesis. Synthesis gave 38,797 of the top's own cells (8,271 registers), 2.6 times the 15,000
planned and within the 30,000 of the limits, mainly because of the neighbour unit.

The die was sized by query from the tile's LEF: eight tiles at a pitch of 130.32 um with 4.338 um
channels (whole M5 tracks), a strip of rows for the dispatch port buffers along the south, and the
SRAM band above.

============================================ ======== ========= ===========================================
Run                                          WNS (ps) TNS (ns)  Worst path and cause
============================================ ======== ========= ===========================================
top-01 stock order, design repair only       -382     -30.8     D1 and D2 of every queue left at the
                                                                centre; slot 6 write data 400 um in one
                                                                cycle
D2 guided 0.6 of the way to far slots,        -381     -7.4      repair spent itself on test_mode to
long nets on M4 to M7, timing repair                            apb_pready through the reset bypass
scan_en and test_mode bounded by 10 ns        -180.7   -1.43     scan_out[6], a chain end 400 um from its
in the flow's constraints                                       port
top-02 slot registers pulled back over their  -73.7    -0.57     u_slot5.credit_return, collar fail flags,
slot after global placement, chain ports                        u_mbist.idle_q (an AND across the die)
over their strips
top-03 reset pins counted from the clock,     +21.7    0         u_slot0.local_data, g_port[1].disc_q
new ingress and slot RTL
============================================ ======== ========= ===========================================

Figures are func mode at the slow corner with ideal clocks. Not checked at placement: shift mode,
the fast corner, and paths through the tiles, whose timing view had no typical corner yet.
