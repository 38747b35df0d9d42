Function checks on the full RTL
===============================

All ten bench runs were run through ``signoff run signoff/jbd.toml --only
design,bench``, then coverage and mutants.

First bench run
---------------

Seven runs passed. Three failed::

    fail run/test=workload: BENCH FAIL: a line took 16459 core cycles, limit 16000
    fail run/test=generic: BENCH FAIL: case back_to_back: 1 page words differ
    fail run/test=refinement: BENCH FAIL: case refinement: 38 page words differ

The page writes gave 14,428 cycles for the longest row, and LINE_CYCLES
gave 16,459 because it counted the first row from START, so it held the
2,048 cycles of context clearing. The decision path now pulses decode_begin
when clearing ends, and the first row is counted from there. REGION_CYCLES
still holds the whole region.

The refinement former used the wrong constant contexts for TPGRON (0x0010
and 0x0008). Cutting each case after every region showed that only regions
with typical prediction failed, and the model decoding with the same wrong
constants gave exactly the words the bench read. The constants are now 0x100
and 0x040, which fixed both the refinement case and the refinement region
inside back_to_back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 10 of 10 runs pass; line_cycles 14,428; bist_cycles 20,490;
       segment_cycles 45.88 (text_huffman, 200-cycle read latency)
   * - coverage
     - lines 95.97% (3,026 of 3,153), branches 94.53% (1,331 of 1,408)
   * - mutants
     - passes, after the fix in r02; survivors listed below

Survivors
---------

- u_page_path.u_line_buffers.page_line_we[2] stuck at 1
- reset value of u_decision_path.u_integer_decoder.prefix_count, bit 0
- 'fetch_state == FETCH_SETUP' stuck at 1 in the page engine's reference fetch
- '~region_busy' inverted in u_csr.dictionary_clear_request

Each needs a better test. The bench does not write DICTIONARY_CLEAR at all,
so the last survivor shows a missing check.
