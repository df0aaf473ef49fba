ECO 4: hand-over of a captured symbol
=====================================

ECO 4 closes a window of one clk_dsp cycle in which a captured symbol was
covered by no busy indication, so that a twiddle write checked then was
answered ``OK`` and written under that symbol. It is made on release 1.5's
routed database with the placement, clock trees and pins held, and released as
1.6 with minor revision 6. Releases 1.2 to 1.5 are unchanged, so ``make`` still
rebuilds their databases byte for byte, and ECO 4 starts from release 1.5's.

The fault
---------

The executor answers a twiddle write ``BUSY`` while a channel is enabled or
either status idle bit reads 0. Capture idle is registered from the channels'
busy, and a channel's busy ends at the edge where its announcement moves into
``cap_done``. The engine counts the symbol in its queue one edge later, and
engine idle is registered from that count. Between the two, for one clk_dsp
cycle, both bits read 1 while the symbol waits in the engine's queue. With
every channel disabled after the symbol's start, a check at a clk_ctl edge at
the end of that cycle passes. The engine then transforms the symbol with a
table that changes under it, and status word 0 reads both idle bits 1 there as
well. The cycle ends at a clk_ctl edge for one position in four of the last
beat within the clk_ctl period.

We looked for the same shape at every register between two units on the
symbol's path, since each unit reports only its own idle state. A probe
simulation outside the testbench counted symbols in flight from the channel's
start to the readout's last read from memory, and flagged every clk_dsp edge at
which a symbol was in flight with every channel disabled and both idle bits 1.

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Release 1.5
     - Mend
   * - front end to engine (``cap_done``)
     - both bits 1 for one cycle after each hand-over to an idle engine
     - capture idle stays 0 while ``cap_done`` holds an announcement
       (``rtl/frontend.v``)
   * - front-end FIFO to channel (a start beat at the channel's input and in
       its beat register)
     - both bits 1 for two cycles after the channel takes the start beat.
       Only a status read can see it, because the channel must be enabled to
       take the beat, and a configuration write that disables it lands at a
       clk_ctl edge, so the next check comes after capture idle has fallen
     - a start beat at the channel's input while the channel is enabled, and
       one that it accepts from its beat register, count in its busy
       (``rtl/capture_channel.v``). The testbench has no sweep for it
       (``bench-start-window``)
   * - inside a channel, inside the engine, engine to readout
     - covered: each valid bit is set at the edge where the one before it
       clears, and the engine's readout-owed bit holds from the last pass
       until the readout has read the last pair
     - none

The estimator's checks were read in the RTL, not driven in the probe
simulation, and show no such window. An arm is refused while a probe is armed
or an update runs, and the executor waits for the update's acknowledge before
it takes another request, so a coefficient read cannot meet an update from the
ports.

Patches and the patched copy
----------------------------

``make eco4-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
into ``build/eco4/src`` and applies the patches of ECOs 1 to 3, then ECO 4's
(``eco/handoff_*.patch``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Lines added, removed
   * - ``eco/handoff_rtl.patch``
     - ``rtl/capture_channel.v``, ``rtl/frontend.v``,
       ``rtl/request_executor.v``
     - 10, 4
   * - ``eco/handoff_model.patch``
     - ``model/channelbill_model.py``, ``model/test_model.py``
     - 7, 7
   * - ``eco/handoff_tb.patch``
     - ``tb/bench_runs.svh``, ``tb/channelbill_tb.sv``, ``tb/README.rst``
     - 335, 3

The ``packets`` run sweeps the hand-over. Its fe_clk of 2.5 clk_dsp cycles
puts the last beat in each quarter of the clk_ctl period. For each quarter,
five symbols are sent on channel 1, which is enabled before each symbol and
disabled 300 clk_dsp cycles after its start. Each symbol has one request whose
last word is taken at a set clk_ctl edge: three twiddle writes of words 0 to 3
with the complements of the loaded words, checked 9 to 20 clk_dsp cycles after
the last beat, and two status reads, which sample the idle bits 13 to 20
cycles after it. Every write must be answered ``BUSY`` and every symbol must be
exact. A write once the engine is done must be answered ``OK``, so the sweep
fails unless it sees both outcomes.

The bench cannot see the hand-over, so the status reads find it. The last read
with engine idle set marks the end of the hand-over cycle, since engine idle
falls there in both releases. The sweep fails unless the reads change from
engine idle to capture idle in exactly one cycle and one write is checked in
that cycle. The cycle ends 15 clk_dsp cycles after the last beat, and the write
checked there has its last beat in the second clk_dsp cycle of the clk_ctl
period.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``packets``
   * - release 1.5, one and four lanes
     - fails: the write checked at the end of the hand-over cycle is answered
       ``OK`` 522 clk_ctl cycles after its last word, its symbol is wrong in
       all 2,048 pairs, and the status read there reads both idle bits 1
   * - release 1.6, one and four lanes
     - passes: 12 writes ``BUSY``, the closing write ``OK``

The sweep draws no random values. Seeds 1, 7, 42, 1234 and 99991 gave the same
results on release 1.5's RTL and with the hand-over mend alone (trial t1 of run
r35). The run takes 3.6 s at RTL instead of 0.9 s.

Changed cones
-------------

The cone finder runs against release 1.5 (ECO 3's synthesized netlist and
final layout) with ECO 3's settings. Release 1.5's synthesis already names the
engine's idle register by its reset value 1, so the renaming to the layout's
name now applies to both synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - registers with a changed next state (capture idle)
     - 1
   * - inputs proved unchanged by SAT (the front end, without its channels)
     - 411
   * - gates of the new netlist in the cones
     - 13
   * - inverters at cuts
     - 4
   * - cells of the patch (the cone count)
     - 17
   * - nets of the layout that the patch reads
     - 35

Layout ECO
----------

On release 1.5's final database (``build/eco3/final``):

1. Patch: ECO 1's script (``flow/eco1.tcl``) with ECO 4's cones. 17 gates
   added, one end rewired, 13 cells of the old cone swept, new cells placed
   and legalized with every start cell locked, and incremental routes. The new
   cone gathers the four channels' busy terms, the FIFO's start beat and the
   enables into one register, and read 233 ps short at SS after placement.
   Repair of new cells only rebuilt part of the new logic (21 cells in the
   end) and added 19 buffers, which brought it to +10 ps by the router's
   timer. With the high tie of revision bit 9, which gets a net, the frozen
   figure counts 41 cells added.
2. Revision: the metal trial's script (``flow/eco2_metal.tcl``) moves the load
   of revision bit 8 to its low tie and that of bit 9 to its high tie, and
   routes the nets again.
3. Hold at FF in shift mode, then in func mode, at the rewired end, as in
   ECO 1 (no cell needed).
4. Final views and GDS.

Sign-off of the ECO
-------------------

``signoff/channelbill_eco4.toml`` includes the locked limits and the block
settings, takes the patched copy's design description, its synthesized
netlist and ECO 4's final DEF and GDS. Its ``[frozen]`` table starts from
release 1.5's final DEF and keeps the placement, clock trees, pins, pin order
and outline, with the swept cells under ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - at most 53
     - three for each cell of the patch (51), for the patch and its repair
       buffers, and the two revision ties that get a net
   * - ``cells_removed``
     - at most 34
     - twice the cone count
   * - ``cells_resized``
     - 0
     - repair sizes only the patch's cells
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 880
     - trial t2 of run r35 read 799, because the detailed router reopens the
       nets in the regions around the new cells, as in ECO 3; 10% more

A first bound of 660, from ECO 3's rework per patch cell, failed in trial t2,
so ``nets_rerouted`` rests on that trial.

Building
--------

- ``make signoff``: release 1.2's database from synthesis, ECOs 1 to 4, the
  sign-off command on ``channelbill_eco4`` and the own checks on ECO 4's
  layout, the spare report among them.
- ``make signoff-eco3``, ``signoff-eco2``, ``signoff-eco1``,
  ``signoff-base``: releases 1.5, 1.4, 1.3 and 1.2 as they were signed off.
- ``make eco4-source``, ``eco4-synth``, ``eco4-cones``, ``eco4-layout``,
  ``eco4-own-checks``: the ECO step by step.
- ``make eco4-function``: the function checks of ECO 4's patched copy (CI runs
  ``eco4-function-ci``, without coverage and mutants).
