Text-region rate at the ports over two line layouts
===================================================

Run r30 measures the text-region rate at the block's ports with
``python3 scripts/text_rate.py --work <folder> -j 3``, the command behind
``make text-rate``, on the RTL of commit 6cd0fd8 (unchanged since). It took
42 s on 3 cores beside a detailed route. The cases come from
model/make_text_rate.py; the workload and its two line layouts are described
in *logbook-jbd specification*, Text-region rate:

- long lines: region 2,000 pixels wide at x = 24 on a page stride of 16
  words, each line filled to the region's width and starting 0 to 8 pixels
  from its left edge, lines the glyph height plus 2 to 12 pixels apart;
- short lines: region 4,000 pixels wide at x = 24 on a page stride of 32
  words, lines of 12 glyphs (30 high) or 18 glyphs (60 high), lines the
  glyph height plus 10 pixels apart.

Each layout has 12 random glyph sets and placements for each of the three
glyph columns, each run at 2, 20 and 150 to 200 cycles of page-read latency:
216 simulations, each page checked against the model. All 216 passed.

Its report (segments a cycle)::

  Segments a cycle, long lines, lowest to highest over the seeds
  Read latency  30 high, arithmetic  60 high, arithmetic  30 high, SBHUFF 1
  2             0.553 to 0.669       0.746 to 0.856       0.593 to 0.711
  20            0.519 to 0.581       0.489 to 0.544       0.506 to 0.567
  150 to 200    0.090 to 0.120       0.089 to 0.107       0.089 to 0.106

  Segments a cycle, short lines, lowest to highest over the seeds
  Read latency  30 high, arithmetic  60 high, arithmetic  30 high, SBHUFF 1
  2             0.465 to 0.620       0.672 to 0.840       0.525 to 0.644
  20            0.433 to 0.529       0.455 to 0.573       0.459 to 0.543
  150 to 200    0.081 to 0.105       0.080 to 0.122       0.075 to 0.107

  Segments a cycle, lowest over both layouts
  Read latency  30 high, arithmetic  60 high, arithmetic  30 high, SBHUFF 1
  2             0.465 (of 24)        0.672 (of 24)        0.525 (of 24)
  20            0.433 (of 24)        0.455 (of 24)        0.459 (of 24)
  150 to 200    0.081 (of 24)        0.080 (of 24)        0.075 (of 24)
  Elapsed 42 s
  text_rate: PASS

What it shows
-------------

The earlier listing came from four placements of the long-line layout for
each column (0.550 to 0.859 at 2 cycles). Short lines give less in every
column, down to 0.465 at 2 cycles, 0.433 at 20 and 0.075 at 150 to 200, so
the listed miss now gives the lowest of the 24 runs. Those are the lowest
figures seen, not a bound: other line lengths, pitches and placements that fit
the description were not run and may give less. The cause of the rate at low
latency has not been analysed.

The generator's seeds are the case names, so the run repeats exactly.
