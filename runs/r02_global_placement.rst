Run 02: timing-driven global placement abandoned
================================================

The first full-size run placed the 75,486-cell netlist at one tap with the placer in its
timing-driven mode. Global placement alone ran for 33 minutes. Its first timing-driven
iteration inserted 1,603 buffers and resized 2,104 cells, and the second had not finished.
The log at that point::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 17832.691 um^2 (+3.21%)
   [INFO GPL-1013] Total timing-driven delta area: 43917.64 (+7.90%)

On the 33,000-cell stand-in top the same mode took 7 minutes against 68 seconds for
wirelength-driven placement, and most of the time went into repair inside the placer's
iterations. Global placement is therefore wirelength-driven, and timing is repaired once,
after the scan chains are stitched, where the buffers also see the chains' wires. The
placed timing of run 03 shows that nothing was lost by it.

The run stopped at the next stage because a script of the flow changed under it. No
figure of this run is used elsewhere.
