ct-02: smaller buffers in the clock trees
=========================================

dr-04 found that the tree stage fills the west zone with clock buffers: about five ``BUFx16f`` below each of the 72 lane clock gates, each gate driving 16 to 32 flip-flops. The tree stage's log shows why. Every gated net gets an H-tree of its own (for a word gate, two levels over an 11 by 9 µm box), and every level of every H-tree takes the builder's root buffer, which ``flow/cts.tcl`` sets to ``BUFx16f``. The ``core_clk`` and ``hk_clk`` trees hold 537 more of them.

Trials
------

Each trial ran ``flow/cts.tcl`` of commit 925470f with one option changed, at 3 threads, on the placed database of the release run of d34b2b7 (flow key 1142311a5f38, the same as rt-06's), on 22 December between 21:39 and 22:28 UTC. Two of them went on through ``flow/groute.tcl`` at 3 threads until 23:11. All of them ran beside the release run of c3a31f3. The clock figures come from ``scripts/clock_report.tcl`` on each tree-stage database, with placement parasitics, and the buffers and the cell area of the west strip (x 0 to 30 µm, y 60 to 120 µm, 1,800 µm²) from the databases themselves.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers, lane / other trees (µm²)
     - West strip cell area
     - Setup at SS before / after the tree stage's repair (ps)
     - Hold buffers, tree stage
     - ``core_clk`` latest and skew at SS (ps)
     - Latest lane register and worst lane skew at SS (ps)
     - Setup at SS after global routing (ps)
   * - flow (release run, 12 threads)
     - none
     - 133.6 / 216.5
     - 1,286 µm² (71%)
     - −91.0 / −11.0
     - 850
     - 302.9, 53.6
     - 236.3, 57.2
     - −24.0
   * - ct-02b (3 threads)
     - ``-tree_buf BUFx12f``
     - 133.6 / 216.5, the same buffers as the flow
     - 71%
     - −82.8 / −17.0
     - 846
     - not reported
     - not reported
     - not run
   * - ct-02a
     - ``-tree_buf BUFx8``
     - 131.5 / 210.6
     - 71%
     - −136.4 / −10.4
     - 873
     - not reported
     - not reported
     - not run
   * - ct-02c
     - ``-root_buf BUFx12f``
     - 110.9 / 185.2
     - 1,262 µm² (70%)
     - −64.8 / −0.6
     - 905
     - 285.3, 52.2
     - 225.0, 58.7
     - −16.7
   * - ct-02d
     - ``-root_buf BUFx8``
     - 77.0 / 138.2
     - 1,229 µm² (68%)
     - −52.2 / −6.6
     - 764
     - 299.6, 54.6
     - 246.2, 62.4
     - −33.3

``-tree_buf`` takes only the 68 ``BUFx12f`` of the ``core_clk`` tree's lower levels; ct-02b changed no buffer at all. Its slack still differs from the flow's (−82.8 ps against −91.0 ps before repair), so the tree stage does not give the same result at 3 and at 12 threads, and the trials are best compared with ct-02b. Every tree of every trial stayed within the insertion and skew limits at the tree stage, and global routing left no overflow in ct-02c and ct-02d.

``-root_buf`` is the option that reaches the H-tree levels. With ``BUFx12f`` (ct-02c) the clock buffers lose 54 µm², the latest ``core_clk`` register arrives 18 ps earlier than in the flow at the same skew, and the tree stage ends at −0.6 ps of setup against −17.0 ps, at the cost of 59 more hold buffers. With ``BUFx8`` (ct-02d) they lose 135 µm² and the stage needs 82 fewer hold buffers, but the lane trees arrive later and ``lane3_clk``'s skew grows to 62.4 ps, and global routing ends 9 ps worse than the flow. The west strip loses only 1 to 3 points of cell area in either, because the number of buffers stays the same: the H-tree still puts about five buffers below every lane gate.

The first pass of detailed routing (``scripts/drt_first_pass.tcl`` at 12 threads, after the release run had ended) shows no gain from either:

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers after the first pass
     - On M2
     - In the west strip
   * - flow (dr-04)
     - 14,627
     - 9,726
     - 3,024
   * - ct-02c
     - 14,815
     - 9,867
     - 3,209
   * - ct-02d
     - 14,901
     - 9,946
     - 3,107

Taking 24 µm² (ct-02c) or 57 µm² (ct-02d) of cell area out of the west strip did not lower its markers, and the count follows cell area as before (correlation 0.80 and 0.78). The first-pass markers are therefore not set by the clock buffers' size, and dr-04's reading that the west zone's density is their cause stands without a fix that is shown to work.

What follows
------------

ct-02c is the better trial for timing: 7 ps more setup after global routing than the flow and the same skew, for 59 more hold buffers. It was not taken into the flow in this session, because a change to the tree stage needs a new run from that stage and a new release run, and the comparison at 3 threads against a flow run at 12 leaves a few picoseconds of doubt. Neither trial helps detailed routing. Fewer buffers below the small gates (a gate whose sinks fit in one cluster needs no H-tree) and room kept in the west zone at placement remain to be tried against the first-pass count.
