Run 48: pass time of the longest patterns known
===============================================

``make pass-time`` in the working tree of commit 936c779 with ``tests/pass_time_tb.sv`` and the
``pass-time`` target added (committed with this record), on the current RTL at 64 columns, with
the result stream always ready. The bench sets ``LOG2_FRAMES`` to 1, arms the block and sends two
frames in which every pixel has the mean 1000; a defect takes 900 and then 1100 (noisy, variance
10,000). It counts the clk edges from the one that transfers the last beat to the one that
transfers the summary record, and reads ``ANALYSIS_CYCLES``, ``DEFECTS`` and ``CLUSTERS``::

    pattern 1 (+extra_row=1 +extra_col=1): PASS TIME cycles=631 register=631 defects=63 clusters=33 records=63
    pattern 2 (+extra_row=29 +extra_col=62): PASS TIME cycles=632 register=632 defects=63 clusters=32 records=63
    PASS TIME CHECK PASSED: within 640 cycles

Both patterns hold 31 defects in one run in row 28 (columns 1 to 31) and 31 single defects in the
odd columns of row 30; the 63rd defect stands at row 1, column 1 in pattern 1 and at row 29, column
62 in pattern 2. Before the target was written, the same bench ran 70 variants of the first pattern:
the run in row 27, 28 or 29 from column 1, 2 or 3 with the 63rd defect at (1, 1), (1, 62), (29, 62)
or left out, and the run in row 26, 27 or 28 from column 1 with the singles from column 1 or 2 and
the 63rd defect at (29, 2), (29, 33), (29, 40), (29, 61), (29, 62) or (30, 62). They took 600 to 632
cycles; 14 took 632, each with the 63rd defect at (29, 61), (29, 62) or (30, 62). The sweep searched
this family alone, so 632 is the longest pass known, not a proven bound.

``make pass-time-case`` runs the same patterns against a limit of 630 and fails, as it must
("pattern 2 takes 632 cycles, over 630").
