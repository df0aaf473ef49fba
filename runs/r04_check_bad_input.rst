r04: placed-design check on a broken layout
===========================================

The check of the placed design must fail on a bad layout. We took the placed database of
r06, mirrored the macro ``u_frontend/u_capture_c0_b0_m1`` so that it turned its pins away
from its channel, moved the pin ``ds_out[5]`` by 0.96 um, and ran the check on the copy.

It failed with exit code 1 on three items::

    FAIL keep_outs              halo 1.0 x 0.27 um, 2583 cells and 314 rows inside ...
    FAIL macro_orientation      narrowest shared channel 9.72 um {u_frontend/u_capture_c0_b0_m0/u_macro faces the back of u_frontend/u_capture_c1_b1_m0/u_macro} ...
    FAIL pin_sides              904 ports, 1 faults {ds_out[5] not under ds_in[5]}
    check_floorplan: 3 failed

The mirrored macro also moved over the channel's cells, since it turns about its origin,
so the keep-out item failed as well. On the unbroken database the same check passes every
item but the utilization, which is open.
