r01: flow bring-up on a stand-in netlist
========================================

Before the units were written we ran the flow on a stand-in: the real top level with simple
units that hold all 24 macros under their real instance names and about 7,800 registers
(47,378 cells). The stand-in was never committed. The run settled the floorplan, the grid
and the placement scripts, and it found three faults in them.

Cause and fix
-------------

- The router keeps the flattened names of synthesis with an escaped slash
  (``u_fft_engine\/u_twiddle_0\/u_macro``), so the macro query found no slot. The scripts
  that match names in the database now turn ``\/`` into ``/`` first.
- The timer left the four reset synchronizers' first stages unconstrained, because a
  ``set_max_delay -from`` on an input without an input delay starts no path::

      Warning: There are 4 input ports missing set_input_delay.
      Warning: There are 4 unconstrained endpoints.
        u_clock_control/u_ctl_sync/meta$_DFF_P_/D

  Each reset port now has an input delay of 0 on its own domain's clock, under the bound.
- Repair buffers ``scan_en`` through inverter pairs and clock inverters, so the check of
  the scan enables follows inverters too and counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - unconstrained endpoints (func)
     - 4
     - 0
   * - scan flops whose SE traced back to scan_en
     - 0 of 7,776
     - 7,776 of 7,776
   * - WNS after placement, func (ps)
     - 39.2
     - 33.5

What went unchecked: the stand-in's timing says nothing about the real units, and its
utilization (29.5%) was far under the target, as expected.
