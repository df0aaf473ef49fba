r14: hold cells by class
========================

Run r11 carried 14,899 hold cells, about 15% of the cells. ``make hold-classes``
(``scripts/hold_classes.tcl`` and ``scripts/hold_report.tcl``) classes every cell that
repair named ``hold<N>`` by the endpoint that its chain serves, in this order: a scan
input (scan), an SRAM input (sram), an output port or an endpoint that an input port
reaches (port), an endpoint that a register of another related clock reaches (crossing),
and the rest (functional). Each mode is then timed at SS and FF in a session of its own
on the extracted database. The need of a chain at a corner is its delay less the
endpoint's hold slack there: above zero, the endpoint would fail without it. A cell counts
for the mode and corner where its chain is needed most, and as margin where none needs it.
The need is an estimate, since removing a chain also changes the loads around it.

The script was seen to fail once on a bad input: a table line with a class it does not
know stops the report (``unreadable line``), and so does a table with fewer cells than
the first.

Before: run r11
---------------

::

    class         cells endpoints   func/ss   func/ff  shift/ss  shift/ff    margin
    scan           8577      5714         0      2423        33         2      6119
    sram           1892      1126         0       554         0         0      1338
    port           2414       772         0       514      1058       116       726
    crossing        695       174         0       135         0         0       560
    functional     1321      1097         0        26         0         0      1295
    total         14899                   0      3652      1091       118     10038

Two thirds of the cells were margin. The tree and global-route stages repaired hold with
15 ps of margin on placement and global-route estimates, and the repair also pads ends that
meet hold narrowly. Each round of that padding survives into the final database, although
the final ECO on extracted wires repairs what is left with its own 5 ps.

Causes and fixes
----------------

- Margin: the tree and global-route stages now repair hold to exact slack (a margin of
  -0.5 ps, which turns the padding off). The ECO keeps its 5 ps on extracted wires.
- Scan inputs: a chain stitched by location at placement joins flops of different leaves,
  whose skew at FF exceeds a flop's clock-to-output. After the trees every chain is
  stitched again in the order of its clock leaves, nearest leaf first, with its first and
  last flops in place, its flop set, domain and ports unchanged.
- SRAM inputs: the advance is built at SS and scales with the tree, while the typical-only
  view needs 55 ps at every corner, so these cells remain at FF (finding DR-16).
- Readout handoff: r11 had hold cells on the handoff into ``capture_data`` (hold41811,
  hold42402), all margin. The handoff nets are now kept from repair.

After
-----

The flow of commit 0a8a26b (builder's tree, as in r13) on the extracted final
database::

    class         cells endpoints   func/ss   func/ff  shift/ss  shift/ff    margin
    scan           1299       847         0       520        30         0       749
    sram           1755       967         0       493         0         0      1262
    port           1942       752         0       683       785         5       469
    crossing        300       158         0       198         0         0       102
    functional     1165       913         0        90         0         0      1075
    total          6461                   0      1984       815         5      3657

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - hold cells (tree, global route, ECO)
     - 14,899
     - 6,461
   * - hold cells inserted at the tree and global route
     - 14,553
     - 5,107
   * - shift paths within one clock leaf
     - 
     - 91.3%
   * - own scan-shift check
     - pass
     - pass, 16 chains, chains of 1,045 to 1,307 flops as before

Every class that remains, and why:

- scan (1,299): 8.7% of the shift paths still cross leaves, and the clk_dsp chains cross
  gated branches that the builder clocks tens of ps apart. 749 are margin from the ECO.
- sram (1,755): the macro advance is 8.1 to 113.6 ps at SS and 10.6 to 76.8 ps at FF, nine
  macros under 30 ps at SS (``make clock-advance``). The tap code picks from the builder's
  coarse levels, and later taps on a shared net move the earlier macros. With the typical
  view's 55 ps of hold at every corner, 493 cells are needed at FF.
- port (1,942): input ports are timed from the mean clock arrival with a minimum delay of
  0, so every port register clocked later than the mean, by up to half the skew, needs
  delay, in shift mode at SS (785) and in function at FF (683).
- crossing (300): pairs of clk_dsp and the divided clocks clocked up to 40 ps apart; 13 of
  them sit on the readout handoff into ``capture_data`` (needs up to 1.6 ps), since the
  capture registers lead their read bits by -8.3 to 28.8 ps at FF and keeping the nets
  from repair at the tree did not hold through the later stages. This is open (finding
  DR-15 requires none).
- functional (1,165): ordinary paths at FF, 90 needed, the rest ECO margin.

What was not checked: the classing is done on one database; the need of a chain is taken
from the final timing, not from a run without it.

Sign-off
--------

``signoff run --only slack,electrical`` on the GDS of this run (four jobs' worth of time
was not left for ``clocks``, which the own checks of r13 stand in for)::

    PASS  electrical   13 of 13 items passed, 805 s
    FAIL  slack        34 of 36 items passed, 807 s
            fail hold/func/FF: -0.002289 ns (at least 0), ds_in[107] to u_passthrough/stage_1[107]$_DFF_P_/D; 1 of 45274 endpoints miss
            fail hold/shift/FF: -0.003162 ns (at least 0), ds_in[107] to u_passthrough/stage_1[107]$_DFF_P_/D; 4 of 64904 endpoints miss
    figures: period_ns=0.97656 setup_slack_ns=0.057803 hold_slack_ns=-0.003162

Setup holds with 57.8 ps. Hold misses by up to 3.2 ps on ds_in port paths at FF, where
the flow's extraction read them just met after the ECO's 5 ps margin. The port class is
where the exact-slack repair at the tree and global route leaves the least room, so the
ECO's margin on port paths needs a few ps more, or the port registers an earlier clock.
That rerun was not made. Global route overflow was 44 tracks, and the router closed with
no violation.
