Runs
====

Each row is one run through the layout flow. Slack is at the slow corner
with ideal clocks, hold at the fast corner before the clock tree, and
overflow is the congestion estimate of the placed design. Every figure rests
on the typical-only memory views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - slice placement, design repair only
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - -0.102
     - -0.532
     - -0.003
     - none over 115%, tightest 109%
     - not routed
     - 18,264
   * - slice placement, with setup repair
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - +0.082
     - 0
     - -0.003
     - none over 115%, tightest 109%
     - not routed
     - 18,270
   * - top placement, functional SDC, chains in runs
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - -0.568
     - -1.529
     - -0.240
     - not estimated
     - not routed
     - 152,060
   * - top placement, flow SDC, looped chains, reset fence, setup repair
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - -0.457 (scan ports), +0.053 functional
     - -48.532
     - -0.245
     - none over 100%, tightest 94%
     - not routed
     - 152,068
