Runs
====

Each run that decided something has a record beside this table. Timing is
at SS in func mode. Up to detailed placement it has placement parasitics and
ideal clocks; after the tree it is the flow's own report with both corners
loaded and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 114,041 cells at SEGMENT_WIDTH 64 (117,321 at 128)
     - r01_first_synthesis.rst
   * - r02
     - bench on the Yosys view
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_netlist_view.rst
   * - r03
     - detailed placement
     - -1,204
     - -2,845
     - -97
     - not run
     - not run
     - die 306.5 x 367.0 um, 13,309 um2 of cells at synthesis
     - r03_first_placement.rst
   * - r04
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r04_function.rst
   * - r05
     - detailed placement
     - -596 (func), -446 (bist), 0 (shift)
     - -611 (func), -371 (bist), 0 (shift)
     - -71
     - not run
     - not run
     - 116,066 cells, die 306.3 x 366.8 um, 53.5%
     - r05_timing_pass.rst
   * - r06
     - detailed placement
     - -90
     - -42.5
     - n/a
     - not run
     - not run
     - 122,024 cells at synthesis
     - r06_second_timing_pass.rst
   * - r07
     - detailed routing, stopped in its second pass
     - -203 after the tree
     - -41 after the tree
     - +5.6 after the tree
     - 0 (global route)
     - 53,467 router violations after its first pass
     - 116,066 cells at synthesis, die 306.3 x 366.8 um
     - r07_trial_full_pass.rst
   * - r08
     - detailed placement
     - -39.2 (func), -22.0 (bist), 0 (shift)
     - -1.38 (func), -1.22 (bist)
     - n/a
     - not run
     - not run
     - 128,679 cells at synthesis, die 310.3 x 371.5 um, 53.5%
     - r08_frozen_rtl_placement.rst
   * - r09
     - global routing and its repair
     - -85 after the tree, -61 at global route
     - -3.3 after the tree, -0.20 at global route
     - +1.4 after the tree, +0.6 at global route
     - 0 (19.7% used)
     - not run
     - 128,679 cells at synthesis
     - r09_frozen_rtl_tree.rst
   * - r10
     - netlist checks on the r09 global-route database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r10_netlist_checks.rst
   * - r11
     - GDS; the sign-off run was cut off after 13 checks
     - -55.3 at global route
     - -0.86 at global route
     - +0.5 at global route
     - 0 (20.8% used)
     - 6,928 router violations after the second pass
     - 62,428 um2 design area, 56% of the core with the macros
     - r11_first_routed_pass.rst
   * - r12
     - GDS and the whole sign-off (a repeat of r11 from a clean checkout)
     - -95.5 at SS, routed and extracted (func and bist)
     - -3.73 (func)
     - -7.9 at FF
     - 0 (20.8% used)
     - 6,928 router violations; the deck fails 16 of 19 judged rules; 211 LVS shorts
     - 62,428 um2 design area, 148,176 cells without fill and taps
     - r12_whole_signoff.rst
   * - r13
     - synthesis that keeps the register names, and the rtl check on it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 133,072 cells, 58,550 um2 at synthesis
     - r13_register_names.rst
   * - r14
     - placement with one site of cell padding, stopped there
     - -116.8 after the placement repair
     - -25.3
     - n/a
     - n/a
     - n/a
     - n/a
     - r14_cell_padding_trial.rst
   * - r15
     - the ECO on the routed database, up to its reroute (clean build of
       commit 31aed8f; detailed route and ECO with the flow of commit
       b897546)
     - -127.1 after the placement repair, -87.3 after the tree, -72.6 at
       global route, -111.9 routed and extracted, -11.0 after the ECO's
       repair before its reroute
     - -12.2, -6.02, -6.21, -19.40, -0.15
     - +10 at global route (510 buffers), -21.2 routed and extracted, +10.0
       after the ECO's repair (223 buffers)
     - 0 (21.06% used)
     - router: 46,495 after the first pass, 5,464 after the second (r12
       6,928), 0 after the 35th
     - 4,015 slew buffers at placement (+1.4%); ECO: 1,049 cells new,
       resized or moved, 2,301 nets rerouted
     - r15_closure_pass.rst
   * - r16
     - the ECO on r12's router database, up to its reroute (the route was
       stopped for memory)
     - +9.3 before rerouting (extracted -95.5 before the repair)
     - 0 before rerouting
     - 0.0 before rerouting (-11.5 before)
     - n/a
     - not routed
     - 984 cells changed, 411 slew buffers, 9 hold pads
     - r16_eco_trial.rst
   * - r17
     - clock report on r12's routed tree; tree trials on r11's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - registers' mean insertion 542 to 507 ps, macros +66 to +14 ps
     - r17_clock_tree_trials.rst
   * - r18
     - context store drain path: an RTL trial synthesized, not adopted
     - 703 ps ideal path against 693 before, in the block's synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r18_drain_path_study.rst
   * - r19
     - r15's flow again from an empty build on a new machine: detailed route
       converged, ECO repaired; the ECO's reroute stopped at 2.1 million
       violations at 30% of its first pass
     - -111.9 routed and extracted; -11.0 after the ECO's repair, before
       rerouting
     - -19.40; -0.15 after the ECO's repair
     - -21.2; +10.0 after the ECO's repair
     - none
     - router 0 after 29 passes on 14 threads (109 min, 42.0 GB)
     - 146,645 cells at global route
     - r19_clean_repeat.rst
   * - r20
     - placement with the page write pins grouped and the masked outputs'
       registers at their pins
     - -65.3 after the placement repair (r19 -127.1); -98.8 after detailed
       placement
     - -4.99 at the repair's start; -13.91 after detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_page_port_placement.rst
   * - r21
     - r20's placement through the tree and global route from an empty build
       on a new machine; the detailed route was killed for memory in its
       stubborn-tiles pass three times (14, 8 and 14 threads), with 19 M3
       spacing violations at the supply stacks' pads left
     - -65.3 after the placement repair; -26.2 after the tree's repair (r19
       -87.3); -19.7 after the global-route repair (r15 -72.6)
     - -4.99; -0.38; -0.35
     - +3.9 after the tree; -7.5 after the global-route repair
     - none (21.19% of M2 to M7)
     - router 19 after 8 passes, not converged
     - not read
     - r21_page_port_route.rst
   * - r22
     - two-cut supply stacks; the whole flow to GDS with the ECO's full
       reroute, then the whole sign-off
     - +2.6 after the global-route repair; -76.7 on the router's database,
       extracted; +10.1 after the ECO's repair; -49.0 after its full
       reroute (sign-off, bist at SS: -49.0)
     - -1.30 on the router's database; -0.20 after the reroute
     - -7.2 after the global-route repair; -48.4 on the router's
       database; +0.6 after the ECO's repair; -11.4 after the reroute
       (sign-off: -11.3)
     - none (19.81% of M2 to M7)
     - router 0 after 8 passes (48 min, 41.0 GB), reroute 0 after 6; the
       deck's DRC fails 7 rules in 244 of 1,216 windows, and 16 pieces of
       M2 wire are missing from the GDS
     - 148,623 cells, 62,641 um2 (55%)
     - r22_two_cut_stacks.rst
   * - r23
     - router patches kept through the ECO, port-register clocks advanced
       after the tree, scan-input hold pads and the flavour-only ECO after
       the full reroute; the whole sign-off from its views
     - -2.1 after the tree's repair; -11.1 after the global-route repair;
       -28.8 on the router's database, extracted; -44.0 after the full
       reroute; +4.9 after the flavour ECO
     - -0.26 on the router's database; -3.83 after the reroute; 0 after
       the flavour ECO
     - -12.7 after the global-route repair; -22.9 on the router's
       database; -9.6 after the reroute; +4.3 at SS and -4.8 at FF after
       the flavour ECO
     - none (19.81% of M2 to M7)
     - router 0 after 8 passes (51 min, 40.5 GB), reroute 0 after 8; lvs
       finds every wire of the database in the GDS
     - 151,343 cells, 62,868 um2 (55%)
     - r23_patches_and_flavours.rst
   * - r24
     - the final ECO on r23's route database (flavours, two M8 fills, one
       M3 wire edit), GDS, views; the release run of release 1.0
       (commit 2def2c0)
     - +4.9 (the sign-off: +4.9 ps at SS in func and bist)
     - 0
     - +4.3 at SS, +1.2 at FF after the final ECO (the sign-off: +1.2 ps at FF in func and shift, +4.3 ps at SS, +6.3 ps at TT)
     - none (r23's route)
     - router 0 (r23's route); the sign-off's routing, drc (244 of 1,216
       windows) and lvs pass
     - 151,343 cells, 62,868 um2 (55%)
     - r24_final_eco_release.rst
   * - r25
     - the whole flow from synthesis on a new machine (repeats r23 to the
       detailed route); the timing ECO gives late page-port registers a
       nearer clock (6 moved, 3 chains); final ECO with hold retry; GDS,
       views (commit 75f5456)
     - +5.1 (the flow's extraction after the final ECO)
     - 0
     - +4.1 at SS, +1.0 at FF after the final ECO
     - none (19.81% as r23)
     - router 0 after 8 passes in the detailed route and 8 in the ECO's
       reroute; worst port register 44.8 ps from the mean at FF (r24: 57.0)
     - 151,362 cells, 62,870 um2 (55%)
     - r25_port_register_chains.rst
   * - r26
     - the whole flow from synthesis on the repaired RTL (commit 6cd0fd8),
       stopped in the timing ECO's reroute; the tree stage had moved 254
       page-port registers onto two leaves
     - -67.4 after the tree's repair; -106.3 after the global-route
       repair; -127.1 on the router's database, extracted; -62.1 after the
       ECO's repair
     - -2.76 after the global-route repair; -10.36 on the router's
       database; -0.90 after the ECO's repair
     - -158.9 after the tree's repair; -232.2 after the global-route
       repair (890 buffers); -255.1 on the router's database; -15.8 after
       the ECO's repair
     - none (19.10% of M2 to M7)
     - router 2 after 8 passes; port registers up to +252.6 ps from the
       mean, 304 beyond 42 ps
     - 134,410 cells at synthesis
     - r26_repaired_rtl_port_leaves.rst
   * - r27
     - the tree stage and global route again on r26's placement, with the
       tree's port-register moves capped per leaf (commit 9f75fa7)
     - -68.1 after the tree's repair; -20.8 after the global-route repair
     - -1.33 after the global-route repair
     - -53.7 after the tree's repair; -53.4 after the global-route repair
       (port register out_data[9])
     - none (19.19% of M2 to M7)
     - n/a
     - as r26
     - r26_repaired_rtl_port_leaves.rst
   * - r28
     - the flow from the tree stage on r26's placement (commit 3936fbe): the
       port registers' late leaves on branches of their own
     - -67.4 after the tree's repair; -23.3 after the global-route repair;
       -53.9 on the router's database, extracted; +7.7 after the ECO's
       repair; -24.5 after the reroute; -11.3 after the flavour ECO and in
       the final database
     - -0.30 after the global-route repair; -2.03 on the router's database;
       -0.58 after the reroute; -0.20 final
     - +7.4 after the tree's repair; +10.0 after the global-route repair;
       -22.8 on the router's database; +5.7 at SS and +2.0 at FF final
     - none (19.13% of M2 to M7)
     - router 0 after 8 passes, reroute 0; port registers within 25.4 ps
       of the mean at FF; 22 clock-leaf inputs over the 320 ps slew limit
       at SS
     - 153,215 cells, 62,832 um2 with taps and macros
     - r28_port_branches.rst
   * - r29
     - the flow from the tree stage on r26's placement (commit c3c43f1):
       clock wires over 100 um buffered in the tree stage, timing ECO to a
       30 ps margin; then the whole sign-off (commit d1d6fe7)
     - -67.7 after the tree's repair; -39.1 after the global-route repair;
       -66.2 on the router's database, extracted; +6.3 after the ECO's
       repair; -7.9 after the reroute; +1.7 after the flavour ECO, in the
       final database and in the sign-off at SS
     - -7.83 on the router's database; -0.06 after the reroute; 0 final
     - +6.6 after the tree's repair; +10.0 after the global-route repair;
       -24.1 on the router's database; +6.6 at SS and +2.0 at FF final and
       in the sign-off
     - none (19.12% of M2 to M7)
     - router 0 after 6 passes, reroute 0 after 8; port registers within
       23.5 ps of the mean at FF; no pin over the slew limit; the
       sign-off's drc and lvs pass; its ir check at SS (0.63 V, 133 mW):
       VDD 4.45 mV (0.71%), VSS 7.33 mV (1.16%); SIGNOFF PASS
     - 151,711 standard cells and 24 macros, SLVT 16.99%
     - r29_clock_wires_eco_margin.rst
   * - r30
     - the text-region rate at the ports, two line layouts with 12 glyph
       sets each (RTL of commit 6cd0fd8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r30_text_rate_layouts.rst
