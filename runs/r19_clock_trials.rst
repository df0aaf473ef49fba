r19: clock tree trials at placement
===================================

Release 1.0 (run r18) reached the latest clk_dsp register 395.5 ps after the port at SS,
routed and extracted, against the plan's 350 ps. Its latest path had nine levels: the
builder's BUFx8 driving six long wires (71 ps) and a bank clock gate (ICGx2, 60 ps) with
a BUFx24 and two more levels of its own tree behind it. The plan's insertion budget
(``doc/plan.rst``, clock section) gives 305.3 ps for a designed tree with the bank gates
cloned into leaf gates.

These trials were judged on the placed database of the release 1.0 flow, at SS with the
late derate and the placement's wire estimate (clock wires as M5), by the clock stage
cut short after its trees (the macro taps, the readout handoff and the repairs were not
run). Each figure is the latest, median and earliest register of a domain, in ps.

.. list-table:: Trials at placement, SS
   :header-rows: 1

   * - Trial
     - clk_dsp latest / median / earliest
     - clk_est latest
     - clk_ctl latest
   * - builder's tree as in release 1.0
     - 373.0 / 339.5 / 327.8
     - 372.2
     - 367.3
   * - the builder asked to clone its clock gates (-clone_clock_gates)
     - 373.0, no gate cloned
     - 372.2
     - 367.3
   * - bank gates cloned per cluster of up to 32 registers within 50 um into ICGx8DC
       leaf gates, builder's tree over them
     - 343.6 / 308.3 / 289.4
     - 343.1
     - 339.0
   * - the same, the clones not marked as leaf gates
     - 364.4 / 323.9 / 301.3
     - 360.8
     - 357.6
   * - the same with ICGx5 clones, or 16-register clusters, or the builder kept to
       BUFx12f and larger, or a span limit of 80 um
     - 347.9 to 444.5
     -
     -
   * - commit 10fa41e: taps over equal shares of the sinks with the builder below them
     - 462.2 (the builder's subtrees four levels deep)
     - 489.2
     - 362.8
   * - commit 10fa41e: own leaf buffers and levels over equal shares, balanced by delay
       buffers level by level
     - 345.7 / 297.5 / 258.6 (skew 87.2)
     - 362.4
     - 323.0
   * - a geometric H-tree over own leaf drivers, unbalanced
     - 358.2 / 310.4 / 249.0 (a node drove 23 leaf gates)
     - 354.2
     - 321.9

What the trials showed:

- Cloning the bank gates is the largest single gain, 29 ps at placement: a clone by
  its cluster drives its registers directly, where a single gate had three levels of its
  own behind it. Marked as leaf gates, the clones are clustered by the builder like leaf
  buffers' loads; unmarked, the builder balanced them worse by 21 ps.
- Balancing by delay buffers level by level overshot: a BUFx2 driving a strong node's
  input slowed that node by more than its own delay, so the latest branch itself took
  delay buffers. Balance at the leaf drivers alone, with BUFx4 and a tolerance, did not.
- Taps over equal shares of the sinks span the channels between the macro columns: the
  tap and node positions fell inside macros and zigzagged, and the builder needed four
  levels below each tap.
- Halving by count where the sinks were dense made chains of nodes with two loads.

The builder's tree with cloned gates went on to a full route (run r20). The designed
trees were rebuilt with the lessons above (run r21).
