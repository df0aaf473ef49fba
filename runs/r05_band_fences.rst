r05: fences for the pass-through registers
==========================================

The RTL was commit 6260f83 with an edit of the capture channel in progress, and the fences
were committed in e362f24. The plan puts stage 1 of the modulator bus in the north band under ``ds_in`` and stage 2
in the south band over ``ds_out``, with the bus crossing the macros between them. In r03
the placer spread the stage-1 registers over the whole height of the die, since their
paths had slack to spare:

.. list-table::
   :header-rows: 1

   * - Registers in their band
     - r03
     - fenced
   * - stage 1 in the north band (y above 255.15 um)
     - 103 of 256
     - 256 of 256
   * - stage 2 in the south band (y under 2.61 um)
     - 180 of 256
     - 256 of 256

Cause and fix
-------------

We fenced both stages into their bands with regions that take the registers by name,
and let every other cell use the bands too. The first fenced run missed timing on two
bits of the stage-to-stage crossing, about 260 um of wire::

    u_passthrough/stage_2[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  826.75  955.05 -128.29 (VIOLATED)
    28.72  454.27  248.10  529.14 ^ _107875_/Y (INVx1_ASAP7_75t_R)

An INVx1 was left driving 29 fF, because the repair sized the drivers while those nets
still ran to where global placement had put the cells. A second repair after
legalization fixed them, for 24 s more.

.. list-table::
   :header-rows: 1

   * - Figure (func, ideal clocks)
     - r03
     - fenced, one repair
     - fenced, two repairs
   * - WNS (ps)
     - +35.4
     - -128.3
     - +42.1
   * - TNS (ps)
     - 0
     - -413.5
     - 0

In r06 the worst stage-2 endpoint keeps about 200 ps of slack. Routing the crossing on
M7, as the plan assumes, is left to the routing stage.
