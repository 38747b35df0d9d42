First timing pass in the RTL
============================

The first placement (r03) failed by 1.2 ns, with the code-stream byte feed
reaching the arithmetic decoder's stall and, through the freeze, every stage
of the decision pipeline. This run repeats the flow on the RTL after one pass
of pipelining, from a clean checkout of commit 059de2d, through detailed
placement (the CI flow, then the ORFS place stage).

Changes
-------

- The code-stream input drives byte_valid, byte_data and byte_last from
  flops, with the next byte formed for both outcomes of byte_take.
- The arithmetic decoder builds its interval datapath once for each
  candidate; the late pixel only selects, and the bypass is folded into the
  candidate load. The stall compares each option's shift on its own.
- The context store finds the write-buffer entry of the pending update a
  cycle ahead.
- The page path registers every value it derives from the region registers
  at region start, loads its FIFO tail and free queue entries without the
  tag and hazard compares, and feeds the port ready inputs only to the last
  multiplexer of the skid buffers.

Results
-------

Timed at SS with placement parasitics and ideal clocks, one openroad session
per mode.

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - r03 detailed placement
     - func
     - -1,204
     - -2,845
     - ctx_bank0 wd_in, from u_stream_in bit_offset
   * - r05 detailed placement
     - func
     - -596
     - -611
     - ctx_bank0 ce_in, from u_context_store s_pair
   * - r05 detailed placement
     - bist
     - -446
     - -371
     - pm_rreq_valid
   * - r05 detailed placement
     - shift
     - 0
     - 0
     -

The worst hold slack before the clock tree and hold repair is -71 ps in all
three modes. Synthesis gave 116,066 cells, and the die is 306.3 um by
366.8 um (aspect 1.2) at 53.5% utilization. The CI flow through global
placement, the gate, the floorplan check, early sign-off (lock, placement,
sdc, constrained, exceptions) and the Vt check all passed, with SLVT at 16.0%
of cells.

What the paths show
-------------------

- The context banks' chip enables and addresses depend on whether the select
  stage reads again under a freeze, which comes from s_pair and the freeze
  sources through buffer chains that repair_design added. The freeze must be
  known a cycle earlier, or the bank enables must come from a register.
- pm_rreq_valid and pm_wr_valid are masked with the synchronized reset after
  their flops. The reset net fans out to every flop, so its buffer tree lands
  in a port path that has 358 ps. The mask needs its own low-fanout register.
- The placement packs the logic in the north-west and the centre at the
  target density and leaves the east third and most of the context-band
  channels empty, as the picture shows.

Not run
-------

Clock tree, routing and sign-off. A clock-tree trial on the r03 database ran
the hooks through clock_tree_synthesis (9 clock nets) and post-tree repair, which moved
setup from -970 ps to -556 ps in 560 iterations before it was stopped.
