r30: release 1.3, clean sign-off of ECO 1
=========================================

Commit 561a493 (the ECO flow of trial t4 of run r29) was cloned into an empty
folder, with build/ linked to an empty folder and HOME empty, and rebuilt by
one plain ``make signoff``: release 1.2's flow from synthesis to GDS, then
ECO 1 (patched copy, synthesis, cones, patch, hold steps, final views and
GDS), the whole sign-off of ``channelbill_eco1`` with ``--record``, and the own
checks on the ECO's layout, in 97 minutes at four threads.

Release 1.2's final DEF under this build::

    279c58b3e2c648a4fd24fb9590dfdc28138b6af60443427f9d95bfff56a97a0b  build/flow/final/channelbill.def

is byte-identical to run r28's (the same sha256), so release 1.2's verdict of
run r28 stands for the ECO's start database. The ECO's final DEF is
byte-identical to trial t4's.

The sign-off command's verdict on ``channelbill_eco1`` was::

    SIGNOFF PASS channelbill_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean clone's folder, which does
not hold the specification's locked copy; it passed in the release run below.
The record check wrote 16 figures of ``channelbill_eco1`` into runs/signoff.csv
(commit 2dfceda). The frozen check passed 6 of 6 items, and the goals check
11 of 11 (the specification's six and the ECO's five).

The own checks on the ECO's layout (``make eco1-own-checks``), at the end of
the same run::

    PASS scan-shift
    PASS scan-enable
    PASS reset-xcheck
    PASS clock-tree
    PASS crossing-arrivals
    PASS slvt-share
    PASS utilization
    PASS scan-chains
    PASS handoff-paths
    PASS divider-states
    PASS clock-advance
    PASS macro-clock-slew
    PASS hold-classes

``signoff run signoff/channelbill_eco1.toml --release`` then ran on the same
build from a fresh clone of commit 2dfceda, which holds this run's
recorded figures in runs/signoff.csv, beside the specification's locked copy,
in 79 minutes::

    SIGNOFF PASS channelbill_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock check 2 of 2, the frozen check 6 of 6, the goals 11 of 11 and the
record check 18 of 18. ``make handoff`` and ``make crossing-report`` then built
and read back every view on the same build: 2,228 crossing pairs, none over 80
ps (62.2 ps at SS, 62.6 ps at FF).

Cones and patch
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - registers with a changed next state (cones), at synthesis
     - 96
   * - register inputs of the packet port proved unchanged
     - 1,027
   * - matches at cuts proved (walks 0 to 3: 31, 17, 1, 0 failed)
     - 609
   * - cells of the patch (cone count): gates, inverters
     - 351: 297, 54
   * - patch size: lines added and removed in RTL, testbench, model
     - RTL +13 -4, testbench +289 -10, model +43 -1

The ECO's own figures from the frozen check, against the goals that the cone
count sets (``doc/eco1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``cells_added``
     - 368 (351 of the patch, 17 of repair, no hold buffer)
     - at most 702
   * - ``cells_removed``
     - 312 (the sweep, all under ``except``)
     - at most 702
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,889 (920 touched by the patch)
     - at most 2,106

The frozen check passed all six items (placement, clock tree, pins, pin order,
outline and the netlist's ports). Legalization moved 225 of the new cells more
than 12 rows from their targets, at most 27.7 um, since the rows around the
packet port are full. They lie in the channels of the east half, beside the
packet port's registers and the ``pkt_out`` pins (the orange cells of
``runs/r30_layout.png`` are the 351 cells of the patch; repair's 17 buffers
keep the router's names and are not marked).

Release 1.3 against release 1.2
-------------------------------

.. list-table:: r28 is release 1.2, r30 the ECO's layout; ps unless stated
   :header-rows: 1

   * - Figure
     - r28
     - r30
   * - setup, func, SS / TT / FF
     - +28.8 / +268.1 / +315.6
     - +28.8 / +269.0 / +316.6
   * - hold, func, SS / TT / FF
     - +36.5 / +21.3 / +8.3
     - +36.5 / +21.3 / +8.2
   * - setup, shift, SS / TT / FF
     - +4,866.8 / +5,618.0 / +6,018.0
     - +4,866.7 / +5,619.6 / +6,018.6
   * - hold, shift, SS / TT / FF
     - +36.5 / +21.3 / +8.3
     - +36.5 / +21.3 / +8.2
   * - hold at the ``ds_in`` ports at FF, func / shift
     - +29.4 / +25.9
     - +30.5 / +27.2
   * - the 96 rewired registers: setup at SS, hold at FF
     - 
     - +167.2, +28.4 (both modes)
   * - IR drop VDD / VSS
     - 2.28% / 1.84%
     - 2.28% / 1.84%
   * - power on the workload, TT
     - 152.9 mW
     - 152.9 mW
   * - hold cells: scan, SRAM, port, crossing, functional, total
     - 1,108, 1,175, 2,081, 202, 911, 5,477
     - 1,108, 1,175, 2,078, 202, 911, 5,474
   * - DRC, LVS, routing
     - 0 violations, pass, 0 violations
     - 0 violations, pass, 0 violations
   * - wire length
     - 1.666 m
     - 1.672 m
   * - clk_dsp insertion, SS
     - 344.9
     - 344.9
   * - clk_est / clk_ctl insertion, SS
     - 313.0 / 342.2
     - 313.1 / 342.3
   * - skew clk_dsp / clk_est / clk_ctl, SS
     - 55.1 / 44.0 / 26.8
     - 55.1 / 44.1 / 26.8
   * - crossing arrivals, worst pair SS / FF
     - 62.2 / 62.6
     - 62.2 / 62.6
   * - handoff lead SS / FF
     - 13.2 to 62.2 / 8.5 to 62.6
     - 13.2 to 62.2 / 8.4 to 62.6
   * - macro advance at SS, at FF
     - 14.3 to 48.7, 6.0 and up
     - 14.3 to 49.3, 6.1 and up
   * - macro clock slew, worst at TT
     - 47.6
     - 47.6

The worst setup path at SS (the butterfly product path ``u2_im[9]`` to
``u_product_2/ir_high[24]``) and the worst hold path at FF in both modes (the
readout handoff, ``pair_tag[13]`` to ``capture_tag[13]``) are release 1.2's.
The clock trees are held, so the clock figures move only by the coupling of
the rerouted signal nets beside them (0.1 ps and less on insertion).

Function
--------

On the patched copy: design 14 of 14, the twelve bench runs of the patched
testbench 16 of 16 items, line coverage 97.2% (1,619 of 1,665) and branch
coverage 96.6% (762 of 789), mutants 28 of 30 (control 18 of 20, the same four
survivors as release 1.2's, each listed in ``signoff/pending``), gate-level
runs 24 of 24 on the patched netlist and the ECO's final netlist, equivalence
of the final netlist with the patched netlist (19,555 registers), and the RTL
check (1,673 of 65,250 compare points, in the multipliers, rest on random
runs). The bench figures are release 1.2's: four channels 38,056, transform
6,218, update 4,132 cycles.

The patched testbench changes two existing lines, both where the specified
outcome changed, and adds the rest:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.2's line
     - Patched line
     - Reason
   * - ``bench_runs.svh``
     - ``int opcodes [3] = '{0, 8, 15};``
     - ``int opcodes [3] = '{0, 9, 15};``
     - opcode 8 is no longer ``BAD_OPCODE``
   * - ``bench_runs.svh``
     - ``transact(BAD_OPCODE, 0);`` after ``build(8, 1, 7, 2); garbage(2);``
     - ``transact(BAD_LENGTH, 0);``
     - opcode 8 allows length 0 only

The testbench's README is reworded where it describes the runs. On release
1.2's RTL the patched testbench fails seven of the twelve runs (probe, packets,
the four reset runs and divsync), first at the changed line in packets and at
the identification reads in the others; the other five runs pass there, as
they should.

Not checked, and weaknesses
---------------------------

- Only the packet port's registers are proved unchanged by the cone finder;
  the other units rest on its draws and on sign-off's equivalence check, which
  passed.
- The patched testbench does not sweep an identification request over every
  ``rst_ctl_n`` edge and makes no identification read the first request after
  the power-up reset (``signoff/pending``, ``bench-ident-edge-sweep`` and
  ``bench-ident-power-up``).
- No mutant of the sign-off draw falls in the new logic. In a draw with
  another seed (2, not the sign-off's), a stuck case match of the parser's
  opcode check survived the patched testbench; it was not analysed further,
  and that draw also leaves 25 of 30 caught on release 1.2's testbench.
- CI runs the patched copy's lock, design, bench, coverage and mutant checks
  and the patched model's self-checks.
