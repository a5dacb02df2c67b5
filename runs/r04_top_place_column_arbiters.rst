Top placement with the per-column arbiter copies
================================================

After run r02 the top's RTL gave each partition column its own copy of the
four bank arbiters (commit 150d242). The floorplan put each column's four
copies in a region in the middle of the column's half 0 channel, at 30%
density, as it had put the single arbiter of each bank.

Global placement diverged::

   [INFO GPL-1013] Total timing-driven delta area: 575.42 (+22.23%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

Overflow stayed between 0.80 and 0.89 from iteration 2,600 to the end, so
the cells never spread. With routability-driven placement turned off the
same run reached about 51,000 virtual buffers and a detailed placement that
had not ended after 23 minutes, and it was stopped.

The four copies of a column are four times the cells of one arbiter, and
every copy takes the requests of all eight ports, so each region collected
the request wiring of the whole die into a 12 um channel that also carries
the bank's AND-OR taps. The next run removes the regions and lets each copy
settle beside the two ports whose grants it drives.

No slack is recorded for this run.
