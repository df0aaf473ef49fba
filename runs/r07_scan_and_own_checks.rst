r07: scan chains and the own checks
===================================

We stitched the chains in a copy of the placement step that runs ``flow/scan_stitch.tcl``
right after global placement, on the grid database of r06 (RTL of ec594eb, two
pre-equalizer lanes), and built a quick clock tree on the result for the measurements.
That tree is no design of the clock structure. It is a stock ``clock_tree_synthesis``
with BUFx4 to BUFx12, so its figures test the scripts and show the size of the gap, and
nothing more.

Chains
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Flops a chain
   * - clk_dsp
     - 13,037
     - 9 (scan_out[1] to [9])
     - 1,448 to 1,453
   * - clk_est
     - 5,920
     - 5 ([10] to [14])
     - 1,184
   * - clk_ctl
     - 1,124
     - 1 ([0])
     - 1,124
   * - fe_clk
     - 1,207
     - 1 ([15])
     - 1,207

The longest chain holds 1,453 flops against the plan's 1,000, which sixteen chains cannot
meet. Each chain runs north through the west half of its strip and back south through
the east half. The first version walked each strip from south to north only, so every
last flop sat by the north edge, 250 um from its scan_out pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - 16 of 16 chains shift 200 bits each
   * - scan-enable
     - 21,343 SE pins reach scan_en through 1,210 buffers and inverters, up to 45 deep,
       with 3 slew violations after placement (worst -33 ps at 320 ps)
   * - reset-xcheck
     - no control output unknown, status and offset reads give their reset values
   * - clock-tree, SS
     - insertion 540, 537 and 536 ps on clk_dsp, clk_est and clk_ctl, skew 52 ps at most
   * - clock-tree, FF
     - insertion 318, 302 and 311 ps, skew 63 ps at most
   * - crossing-arrivals
     - 162 crossings, 2,226 register pairs, worst 37.5 ps at SS and 40.0 ps at FF
   * - slvt-share
     - 14.1%
   * - utilization
     - 61.1%, open

Checks seen to fail
-------------------

- scan-shift, on a copy of the netlist with the SI pins of position 700 of chains 5 and
  6 swapped::

      chain  5  clk_dsp   1448 flops  FAIL  93 wrong and 0 unknown of 200 bits, first at cycle 1453
      chain  6  clk_dsp   1448 flops  FAIL  93 wrong and 0 unknown of 200 bits, first at cycle 1453

- reset-xcheck, on a copy of the RTL whose response queue no longer clears ``out_valid``
  in reset::

      RESET XCHECK FAIL control output unknown: pkt_in_ready 0 pkt_out_valid x pkt_out_last 0 bur_valid 0 (clk_dsp cycle 41)

- crossing-arrivals and clock-tree, on a copy of the database with ten BUFx2 put in front
  of the clock pin of ``u_fft_engine/u_readout/capture_valid``::

      FAIL  clk_dsp  clk_est  1  250.8..250.8  137.8..137.8  u_fft_engine/u_readout/pair_valid -> u_fft_engine/u_readout/capture_valid
      FAIL skew clk_est  145.4 ps (limit 80) over 5922 registers

- slvt-share, on a copy with 40,000 cells swapped to SLVT (48.2%). The crossing report
  also fails on a corner table with a short line or with no lines.

What failed or is open
----------------------

- Insertion misses at SS on every related clock, by 190 ps on clk_dsp. The stock tree
  estimates clock wires at the platform's 51 ohm/um.
- The scan_en tree is a long chain of repair buffers across the die, not a tree.
- The functional constraints give scan_in and scan_out a 2.5 ns budget against clk_dsp.
  Once stitched, those ports time against flops, and placement reads a worst slack of
  -1,850 ps from scan_in[0] to an SI pin.
- The scan shift runs at zero delay with a 50 ps clock-to-output on every register, so
  it proves the connections and inversions, not shift timing.
