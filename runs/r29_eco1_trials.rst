r29: ECO 1 trials
=================

ECO 1 (opcode 8, identification read) was made on release 1.2's final
database, rebuilt from commit 4780a5a and byte-identical to run r28's (DEF
sha256 ``279c58b3...bfff56a97a0b``). The patched RTL was synthesized with the
base settings (80,626 cells against 80,063 for release 1.2, since synthesis
rebuilds the whole block). Four trials of the cone finder and the layout ECO
were judged with partial sign-off runs (``--only`` with its own ``--out``);
the fourth is the flow of release 1.3 (run r30).

Trial t1: matches by value alone
--------------------------------

The first cone finder cut each changed cone at the first net whose simulated
values equalled a net of the layout. The patch held 316 cells (258 gates, 58
inverters) and the sweep removed 284. The router's setup slack at SS fell to
-195.9 ps (placed at the mean of all pins of each connected net) and -213.0 ps
(placed between drivers and loads)::

    u_frontend/u_channel_1/cp_q[1]$_SDFFE_PP0P_/CLK (clk_dsp)
    _133890_/Y (AND5x1_ASAP7_75t_L)      at x = 8.4 um
    rebuffer45114 ... rebuffer45116      five buffers across the block
    eco1_cell_256/Y (AO21x2_ASAP7_75t_SL) at x = 290.8 um
    eco1_cell_257/Y -> u_request_executor/response_length[0]/D   slack -213.0

The AND5 of the front end is almost always 0 in the draws, and so was the new
cone's net that it stood in for: the match was false. Nets that are almost
always 0 or 1 (fewer than 64 of 24,576 draws differ) were then never matched.
That patch held 348 cells, and the router's setup slack came back to +21.75 ps,
but sign-off's equivalence check failed::

    FAIL  equiv        5 of 6 items passed
            fail registers: 6 of 19555 registers' next states differ from the synthesised netlist:
            u_packet_port.u_packet_parser.frame_status[0], u_packet_port.u_packet_parser.state[0],
            u_packet_port.u_request_executor.status[0], u_packet_port.u_request_executor.status[1],
            u_packet_port.u_request_executor.word_select[0] and 1 more

The draws rarely reach opcode 8 with length 0 and a matching word count, which
is where the patched status logic differs, so more matches were false. The
frozen check also listed the 309 swept cells, which had no ``except`` entry yet.
Slack passed (+28.3 ps setup at SS, +8.3 ps hold at FF).

Trial t2: every match proved
----------------------------

Every match is now proved with a SAT miter of both cones (ABC, 200,000
conflicts), a failing candidate is dropped and the walk made again: 31 of 618
matches failed in the first walk, and none after the fourth. The registers of
the packet port (1,027 inputs) are proved unchanged or changed in the same way;
a proof of every register of the block took 18 minutes and left 24 multiplier
outputs undecided, so the other units rest on the draws and on sign-off's
equivalence check. The patch held 351 cells and the sweep removed 312. Sign-off
passed equivalence, but::

    FAIL  frozen       5 of 6 items passed
            fail placement: 1 changes: rebuffer10068 (was 254.88 172.53 R180, is 254.934 172.53 R180)

Repair's own legalization had moved a start cell by one site, though every
start cell was held against sizing.

Trial t3: start cells locked during repair
------------------------------------------

Every start cell is locked in place while repair runs. Frozen, equivalence,
structure, crossings, placement and routing passed, and all 13 own checks
passed on this layout, but::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst load_slew44996/A 0.363 ns (at most 0.32), rebuffer14866/A 0.3609 ns (at most 0.32)

The patch read a cut from ``rebuffer14865``, an INVx1 at x = 56 um, the first
listed of the layout's nets with those values, and repair on the placement's
estimate buffered it with ``load_slew44996`` at x = 131 um. Once routed, the
net's slew was over the limit.

Trial t4: nearest driver and repair on the routes
-------------------------------------------------

Of up to eight proved candidates for a cut, the one driven nearest the mean
place of the changed registers is taken, and the patch's nets are repaired
once more on extracted routes after the first route. The patch step added or
resized 368 cells (351 of the patch, 17 of repair, none after the route),
routed 920 nets again, and the hold steps found every rewired end at FF above
the 12 ps margin. Legalization moved 225 new cells more than 12 rows from their
targets, at most 27.7 um, because the rows around the packet port are full.
Partial sign-off::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 312 changes
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    figures: wire_length_um=1.6718e+06 period_ns=0.97656 setup_slack_ns=0.02879 hold_slack_ns=0.008165

This flow was committed (f7ace0b) and signed off from a clean checkout in run
r30.

Not checked here
----------------

The trials' gate-level runs, DRC, LVS, power and IR drop were left to the
clean run. The own checks ran on trial t3's layout only.
