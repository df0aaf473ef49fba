ECO 3: resets against requests
==============================

ECO 3 mends four faults of release 1.4 where a reset of one domain meets a
request that crosses to another clock. It is made on release 1.4's routed
database with the placement, clock trees and pins held, and released as 1.5
with minor revision 5. Releases 1.2 to 1.4 are unchanged, so ``make`` still
rebuilds their databases byte for byte, and ECO 3 starts from release 1.4's.

The faults
----------

clk_est and clk_ctl are divided from clk_dsp, so each domain reads the others'
reset registers directly. A domain's logic takes its reset at the first edge
where its reset register is high (K4 in the interface's table). At that edge
a handshake register that the reset does not clear can still move, and a
register loaded by a pending request can still load. A status source that a
reset clears can also decide a request's answer before the reset does.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - ``rst_ctl_n`` alone, when it first acts at an edge where a twiddle
       write's toggle flips, writes the next table word over table word 0
       (entries 0 to 3) of both copies, so every later symbol is wrong
     - the twiddle toggle outlives a reset of clk_ctl alone, and at the edge
       where that reset acts it still flips while the reset clears the write
       address
     - the toggle does not flip at that edge (``rtl/request_executor.v``)
   * - a twiddle write checked while the engine's reset register is high is
       answered ``BUSY`` instead of ``ABORTED``, and one checked in the
       clk_dsp cycle after its release ``BUSY`` instead of ``OK``
     - the engine's idle register reads 0 in reset and for one cycle after,
       and the check tests busy before the reset
     - an engine held in reset reads idle, as the capture side already did
       (``rtl/fft_engine.v``)
   * - an arm cut by ``rst_est_n`` is answered ``ABORTED`` and leaves a probe
       record with its channel and the old count and exponent
     - at the edge where the reset acts, the arm registers' clock gate still
       opens for the pending arm, while the probe control takes the reset
     - the gate stays shut at that edge (``rtl/probe_estimator.v``)
   * - a coefficient read checked while clk_est's reset register is high is
       answered ``NO_DATA`` instead of ``ABORTED``, and an arm or a read that
       meets the reset while a probe is armed or an update runs ``BUSY``
     - the reset clears the coefficients' valid bit, the probe and the
       update, and the check tests them before the reset, as in the second
       fault
     - the check tests ``est_reset`` before ``BUSY`` and ``NO_DATA``
       (``rtl/request_executor.v``)

We looked for the same patterns in every other handshake between the three
related domains. The arm, update and coefficient-read toggles are cleared by
either end's reset, and the estimator ignores them while it sees
``ctl_reset``. The acknowledges of an update and a coefficient read are
cleared under ``est_reset`` ahead of the request. The coefficient word
register can still load at that edge, but the executor sees ``est_reset``
first and closes the read with the abort word, so the word is never sent.
The twiddle unit can load its write data and address at the edge where
``dsp_reset`` acts, but its write enable is cleared there, so nothing is
written. The readout's skid buffer takes no pair while ``est_reset`` is high.
The update check already tested ``est_reset`` first. The twiddle check keeps
``BUSY`` ahead of ``ABORTED``, because an enabled channel stays enabled
through ``rst_dsp_n`` and a write then collides with it. The front-end FIFO crosses fe_clk by Gray pointers and is outside these
patterns.

Patches and the patched copy
----------------------------

``make eco3-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
into ``build/eco3/src`` and applies ECO 1's and ECO 2's patches, then ECO 3's
(``eco/reset_*.patch``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Lines added, removed
   * - ``eco/reset_rtl.patch``
     - ``rtl/request_executor.v``, ``rtl/fft_engine.v``,
       ``rtl/probe_estimator.v``
     - 18, 10
   * - ``eco/reset_model.patch``
     - ``model/channelbill_model.py``, ``model/test_model.py``
     - 7, 7
   * - ``eco/reset_tb.patch``
     - ``tb/bench_runs.svh``, ``tb/channelbill_tb.sv``, ``tb/README.rst``
     - 422, 21

Each fault has a sweep in one reset run. The reset falls 0 to 39 clk_dsp edges
(0 to 20 for the coefficient read) after the clk_ctl edge that took the
request's last word, and is held for its minimum length. Every sweep fails
unless it sees both of its outcomes, so it cannot pass without hitting the
window.

.. list-table::
   :header-rows: 1

   * - Run
     - Sweep
     - Release 1.4's RTL
   * - ``reset_ctl``
     - a four-word twiddle write that carries the table's own values, no
       response or a whole one, then a symbol compared pair by pair with the
       case
     - the symbol fails from pair 0
   * - ``reset_dsp``
     - a one-word twiddle write with every channel disabled, answered
       ``ABORTED`` or ``OK`` and never ``BUSY``; the same write queued behind
       a status read that ``pkt_out_ready`` holds, released at 33 edges in
       each clk_dsp phase; a status read built during the reset, whose idle
       bits must read 1
     - ``BUSY`` at leads 0 to 11 and at 19 held points; idle bits 01
   * - ``reset_est``
     - an arm of another channel than the last probe's, with a record of one
       averaged symbol restored before each lead, after which status word 1
       holds the old record or the new channel with nothing averaged, exponent
       0 and bit 19 (the only record allowed after ``OK``); a 64-pair
       coefficient read after an impulse probe and update, answered
       ``ABORTED``, or ``OK`` with its pairs whole or closed by the abort word
     - false record at leads 16 and 17; ``NO_DATA`` at leads 0 to 7

With the mends all twelve runs pass. The held sweep cannot bring a twiddle
write's check into the clk_dsp cycle after the reset's release, because the
request port holds two words and ``pkt_in_ready`` stays low for several clk_ctl
cycles after the reset, so the earliest check comes 37 clk_dsp cycles after
the release. That cycle rests on the RTL's reasoning (the idle register reads 1
in reset and is computed from the first cycle after it). The three runs take
2.2, 3.7 and 11.6 s in the sign-off command's bench.

Changed cones
-------------

The cone finder of ECO 1 runs against release 1.4 (ECO 2's synthesized netlist
and final layout), with four settings that this change needs.

- Each revision bit is one free input, drawn alike for the revision cell of the
  synthesized netlists and for the ties of the layout
  (``eco2_revision_K_high`` and ``_low``), so that no cone reaches a revision
  cell and bit 8 is left to the revision step. A wrong revision bit is then
  seen only by the sign-off equivalence check and the testbench's
  identification checks.
- The spare cells are left out of the layout's netlist.
- Synthesis names a register by its reset value, so the engine's idle register
  comes back as ``engine_idle$_SDFF_PP1_``. It is matched to the layout's
  ``engine_idle$_SDFF_PP0_``, which keeps its name.
- Unchanged registers are proved by SAT in the instances that own a changed
  register or clock gate (the executor, the engine and the estimator, without
  the instances below them), since the engine's multipliers stay undecided
  over its whole unit. The other registers rest on the draws and on the
  sign-off equivalence check. One pair needed a conflict limit of 5,000,000.

A clock gate that the clock tree step split by leaf has copies named
``NAME_leaf_K``, and each copy's enable is rewired with the original's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - registers with a changed next state (the twiddle toggle, the engine's
       idle register, the arm clock gate, status bits 0 and 1)
     - 5
   * - inputs proved unchanged by SAT
     - 6,193
   * - gates of the new netlist in the cones
     - 21
   * - inverters at cuts
     - 3
   * - cells of the patch (the cone count)
     - 24
   * - nets of the layout that the patch reads
     - 48

Our first mends for the twiddle and arm faults gated the twiddle flip and the
arm take at their source. That changed 522 registers, among them the 384 bits
of the executor's table words, whose shift enable took the gated flip, and
gave a patch of 1,120 cells. With the mend on the toggle alone, 106 registers
and 319 cells remained, 93 of them the estimator's stream registers, which
SAT found changed only at the edge where ``est_reset`` first acts. The table
words are reloaded before any later use and the stream registers are cleared
by the reset, so we moved each mend to the register where its fault arises.

Layout ECO
----------

On release 1.4's final database (``build/eco2/final``):

1. Patch: ECO 1's script (``flow/eco1.tcl``) with ECO 3's cones. 24 gates
   added, five ends and the arm gate's leaf copy rewired, 32 cells of the old
   cones swept, new cells placed and legalized with every start cell locked,
   repair of new cells only (13 buffers), incremental routes.
2. Revision: the metal trial's script (``flow/eco2_metal.tcl``) moves the
   load of revision bit 8 from its low tie to its high tie and routes the two
   nets again.
3. Hold at FF in shift mode, then in func mode, at the rewired ends, as in
   ECO 1 (no cell needed).
4. Final views and GDS.

Sign-off of the ECO
-------------------

``signoff/channelbill_eco3.toml`` includes the locked limits and the block
settings, takes the patched copy's design description, its synthesized
netlist and ECO 3's final DEF and GDS. Its ``[frozen]`` table starts from
release 1.4's final DEF and keeps the placement, clock trees, pins, pin order
and outline, with the swept cells under ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - at most 73
     - three for each cell of the patch (72), for the patch and its repair
       buffers, which reach across the engine's state, and the high tie of
       revision bit 8, which gets a net
   * - ``cells_removed``
     - at most 48
     - twice the cone count
   * - ``cells_resized``
     - 0
     - repair sizes only the patch's cells
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 930
     - trial t3 read 842, 771 of them at the patch, because the detailed
       router reopens every net in the regions around the new cells at three
       places of the block; 10% more

ECO 2's rule (twice the cone count for cells added, six nets a cell) would
have given 49 and 144. Trial t1 had already added 22 cells and rerouted 629
nets for a patch of 10, so ``cells_added`` and ``nets_rerouted`` rest on the
trials instead.

Building
--------

- ``make signoff-eco3``: release 1.2's database from synthesis, ECOs 1 to 3,
  the sign-off command on ``channelbill_eco3`` and the own checks on ECO 3's
  layout, the spare report among them. ``make signoff`` builds release 1.6
  (the ECO 4 document).
- ``make eco3-source``, ``eco3-synth``, ``eco3-cones``, ``eco3-layout``,
  ``eco3-own-checks``: the ECO step by step.
- ``make eco3-function``: the function checks of ECO 3's patched copy, run by
  hand.
