#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lef=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef

# CASES
# Each case names its DEF, the verdict and a line that the report must print, so that a
# bad case cannot pass the runner by failing for another reason.
cases=(
    "good|PASS|ties: 14 of 14 spare inputs on their own cluster's tie, 6 of 6 spare outputs open"
    "floating_input|FAIL|floating spare inputs or ties: spare_00_nand2_1/B"
    "output_on_net|FAIL|spare outputs on a net: spare_01_inv_1/Y on spare_drive"
    "other_tie|FAIL|spare inputs off their own tie: spare_01_nand2_1/A on spare_00_tie_low"
    "wrong_mix|FAIL|clusters differ from the mix: 01"
    "in_ir_box|FAIL|spare cells in a keep-out: spare_01_nand2_1 in the IR box"
    "in_macro_halo|FAIL|spare cells in a keep-out: spare_00_sdfh_1 in macro u_ctl/u_macro"
    "in_region|FAIL|spare cells in a keep-out: spare_01_inv_1 in region north_band"
    "register_far|FAIL|control registers beyond 25 um: u_ctl/mode_q[1]\$_DFF_P_"
    "revision_far|FAIL|bit 17: a tie stands more than 10 um from its load"
    "revision_both|FAIL|bit 16: 2 of its two ties drive a load"
    "no_spares|FAIL|no spare cell in the DEF"
    "no_nets|FAIL|DEF section missing: NETS"
    "unknown_master|FAIL|masters not in the LEFs: INVx2_ASAP7_75t_SL"
    "bad_component|FAIL|cannot parse the place of component at line 13"
)

# RUN
failed=0
listed=()
for entry in "${cases[@]}"; do
    IFS='|' read -r name verdict line <<< "$entry"
    listed+=("$name.def")
    output=$(python3 "$root/scripts/spare_report.py" --def "$here/$name.def" \
        --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$lef/fakeram_256x128.lef" \
        --mix "TIELOx1_ASAP7_75t_R=1,INVx2_ASAP7_75t_R=1,NAND2x1_ASAP7_75t_R=1,SDFHx1_ASAP7_75t_R=1" \
        --clusters 2 --reach 25 --full-channel "0 0 0 0" --full-channel-reach 25 \
        --ir-box "30 55 40 65" --halo "1.0 0.27" \
        --revision-bits 2 --revision-reach 10 --bus-width 2 2>&1)
    status=$?
    expected_status=1
    [ "$verdict" = PASS ] && expected_status=0
    if [ "$(tail -n 1 <<< "$output")" = "SPARES $verdict" ] && [ "$status" -eq "$expected_status" ] \
        && grep -qF -- "$line" <<< "$output"; then
        printf '%-16s %s as expected\n' "$name" "$verdict"
    else
        printf '%-16s expected %s, got:\n' "$name" "$verdict"
        sed 's/^/    /' <<< "$output"
        failed=1
    fi
done

# UNLISTED CASES
for def in "$here"/*.def; do
    if ! printf '%s\n' "${listed[@]}" | grep -qxF "$(basename "$def")"; then
        echo "$(basename "$def") has no entry in the runner"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "spare report cases: FAIL"
    exit 1
fi
echo "spare report cases: PASS (${#cases[@]} cases)"
