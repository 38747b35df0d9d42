First placement
===============

The first run of the flow on the full RTL (the RTL of the trial netlist as it
stood before the refinement and context-store fixes, SEGMENT_WIDTH 128) went
through synthesis, floorplan, macro placement, power grid, scan swap, global
placement with scan stitching, and detailed placement, with four threads.

Floorplan
---------

The core was sized from the synthesized cell area at 53% utilization with
the macros counted, which gave a 306.5 um by 367.0 um die (aspect 1.2) in
place of the planned 290 um by 316 um, because synthesis gave 116,118 cells
(13,309 um2) against the planned 5,300 um2. The floorplan check passed every
item::

    utilization at the start of placement 53.5%
    pin sides: pm_* north, cs_* west, reg_* irq_* clk_reg rst_reg_n south,
    clk_core rst_core_n scan test east
    macros: 8 context banks as four facing pairs in the south band, 18 um
    pin channels; power straps only on M8 and M9

It was seen to fail once, with pm_rreq_valid moved to the west edge::

    FAIL pin sides ... pm_rreq_valid on west (planned north)

Scan
----

14,015 flops were swapped to SDFH before placement and stitched by location
into 12 chains of 1,167 and 1,168 flops (0.09% spread), with two lockup
latches where chain 0 passes through the 87 clk_reg flops. The scan shift
simulation of the stitched netlist measured every chain at its stitched
length.

Timing
------

Timed after detailed placement at SS with placement parasitics, ideal clocks
and the functional SDC::

    worst slack -1204.4 ps  ctx_bank0/u_macro/wd_in[4]
                            from u_stream_in/bit_offset[1]
    7,990 failing endpoints, TNS -2,845 ns

2,585 of the failing endpoints start at the code-stream input's bit offset:
the byte feed is decoded from the FIFO head combinationally and reaches the
arithmetic decoder's stall, and through the global freeze every stage of the
decision pipeline and the context banks' address and data pins. The page
engine (1,331 endpoints, -1.0 ns), the strip-cache read data into the
compositor (1,048 endpoints) and register parameters used deep in the page
path follow. Timing-driven global placement was off, because its repair took
over ten minutes a step.

A first timing pass also showed -3.3 ns on scan_in to SI paths in func mode,
where scan_en holds every flop on D. The func and bist constraints now drop
the SI setup checks there, with the reason written beside the exception.

Not run
-------

Clock tree, routing, GDS and the sign-off run. Global placement took 20
minutes and synthesis 11, which sets the length of CI.
