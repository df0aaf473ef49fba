#!/bin/bash
set -u

rtl=${1:?usage: ident_opcode_proof.sh RTL_DIR [survivor|release12|unguarded]}
variant=${2:-survivor}
case $variant in
    survivor|release12|unguarded) ;;
    *) echo "PROOF FAIL unknown variant $variant"; exit 1 ;;
esac
for tool in yosys yosys-abc python3 timeout; do
    command -v $tool > /dev/null || { echo "PROOF FAIL $tool not found"; exit 1; }
done
for file in packet_parser.v request_executor.v config_registers.v revision_cell.v; do
    [ -f "$rtl/$file" ] || { echo "PROOF FAIL $rtl/$file not found"; exit 1; }
done
rtl=$(cd "$rtl" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Replaces one exact text, which must occur exactly once.
edit() {
    python3 - "$@" <<'EOF' || { echo "PROOF FAIL cannot change $1"; exit 1; }
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches")
open(path, "w").write(text.replace(old, new))
EOF
}

# CHANGED PARSER
# The survivor takes every opcode as known. release12 leaves opcode 8 out of
# the known list instead, which proof 1 must reject.
cp "$rtl/packet_parser.v" "$work/parser_changed.v"
edit "$work/parser_changed.v" "module packet_parser (" "module packet_parser_changed ("
if [ "$variant" = release12 ]; then
    edit "$work/parser_changed.v" "4'd4, 4'd6, 4'd7, 4'd8:" "4'd4, 4'd6, 4'd7:"
else
    edit "$work/parser_changed.v" "                opcode_known   = 1'b0;" "                opcode_known   = 1'b1;"
fi

# GUARDED EXECUTOR
# The frame status is forced to OK outside the check state, and in it where
# BAD_OPCODE meets an unknown opcode. unguarded drops the opcode condition,
# which proof 2 must reject.
condition=opcode_unknown
[ "$variant" = unguarded ] && condition="1'b1"
cp "$rtl/request_executor.v" "$work/executor_guarded.v"
edit "$work/executor_guarded.v" "module request_executor (" "module request_executor_guarded ("
sed -i 's/\bframe_status\b/frame_status_used/g' "$work/executor_guarded.v"
edit "$work/executor_guarded.v" "input  wire [2:0]    frame_status_used," "input  wire [2:0]    frame_status,"
edit "$work/executor_guarded.v" "    reg         is_update;
" "    reg         is_update;

    wire       opcode_unknown = (opcode == 4'd0) | (opcode > 4'd8);
    wire [2:0] frame_status_used = (state != STATE_CHECK) ? 3'd0 :
                                   ($condition & (frame_status == 3'd3)) ? 3'd0 : frame_status;
"

# TIE CELLS
cat > "$work/ties.v" <<'EOF'
module TIEHIx1_ASAP7_75t_R (output H);
    assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
    assign L = 1'b0;
endmodule
EOF

# CHANGED PARSER BESIDE THE BLOCK'S PARSER AND EXECUTOR
cat > "$work/shadow.v" <<'EOF'
module opcode_shadow (
    input  wire          clk_ctl,
    input  wire          ctl_reset,
    input  wire          dsp_reset,
    input  wire          est_reset,
    input  wire          head_valid,
    input  wire [63:0]   head_data,
    input  wire          head_last,
    input  wire          capture_idle,
    input  wire          engine_idle,
    input  wire [63:0]   drop_count,
    input  wire [63:0]   symbol_count,
    input  wire [31:0]   probe_status,
    input  wire [63:0]   offset_status,
    input  wire          tw_wr_ack,
    input  wire          arm_ack,
    input  wire          update_ack,
    input  wire [2:0]    update_result,
    input  wire          coef_rd_ack,
    input  wire [63:0]   coef_rd_data,
    input  wire          room
);

    wire        pop, pop_changed;
    wire        data_valid, data_valid_changed;
    wire [2:0]  data_index, data_index_changed;
    wire [63:0] data_word, data_word_changed;
    wire        request_valid, request_valid_changed;
    wire [3:0]  opcode, opcode_changed;
    wire [1:0]  channel, channel_changed;
    wire [15:0] address, address_changed;
    wire [2:0]  table_words, table_words_changed;
    wire [7:0]  tag, tag_changed;
    wire [2:0]  frame_status, frame_status_changed;
    wire        request_done;
    wire [3:0]  executor_state;

    packet_parser u_parser (
        .clk_ctl (clk_ctl), .ctl_reset (ctl_reset),
        .head_valid (head_valid), .head_data (head_data), .head_last (head_last), .pop (pop),
        .data_valid (data_valid), .data_index (data_index), .data_word (data_word),
        .request_valid (request_valid), .opcode (opcode), .channel (channel), .address (address),
        .table_words (table_words), .tag (tag), .frame_status (frame_status), .request_done (request_done)
    );

    packet_parser_changed u_changed (
        .clk_ctl (clk_ctl), .ctl_reset (ctl_reset),
        .head_valid (head_valid), .head_data (head_data), .head_last (head_last), .pop (pop_changed),
        .data_valid (data_valid_changed), .data_index (data_index_changed), .data_word (data_word_changed),
        .request_valid (request_valid_changed), .opcode (opcode_changed), .channel (channel_changed),
        .address (address_changed), .table_words (table_words_changed), .tag (tag_changed),
        .frame_status (frame_status_changed), .request_done (request_done)
    );

    request_executor u_executor (
        .clk_ctl (clk_ctl), .ctl_reset (ctl_reset), .dsp_reset (dsp_reset), .est_reset (est_reset),
        .request_valid (request_valid), .opcode (opcode), .channel (channel), .address (address),
        .table_words (table_words), .tag (tag), .frame_status (frame_status), .request_done (request_done),
        .data_valid (data_valid), .data_index (data_index), .data_word (data_word),
        .cfg_enable (), .cfg_cp_len (), .cfg_rolloff (),
        .capture_idle (capture_idle), .engine_idle (engine_idle), .drop_count (drop_count),
        .symbol_count (symbol_count), .probe_status (probe_status), .offset_status (offset_status),
        .tw_wr_toggle (), .tw_wr_addr (), .tw_wr_data (), .tw_wr_ack (tw_wr_ack),
        .arm_toggle (), .arm_chan (), .arm_symbol (), .arm_count (), .arm_seed (), .arm_shift (), .arm_ack (arm_ack),
        .update_toggle (), .update_ack (update_ack), .update_result (update_result),
        .coef_rd_toggle (), .coef_rd_pair (), .coef_rd_ack (coef_rd_ack), .coef_rd_data (coef_rd_data),
        .push (), .push_data (), .push_last (), .room (room), .state (executor_state)
    );

    wire opcode_unknown = (opcode == 4'd0) | (opcode > 4'd8);
    wire same_outputs = {pop, data_valid, data_index, data_word, request_valid, opcode, channel, address,
                         table_words, tag} ==
                        {pop_changed, data_valid_changed, data_index_changed, data_word_changed,
                         request_valid_changed, opcode_changed, channel_changed, address_changed,
                         table_words_changed, tag_changed};
    wire same_reading = (frame_status == frame_status_changed) |
                        (opcode_unknown & (frame_status == 3'd3) & (frame_status_changed == 3'd0));

    // the executor reads the frame status in its check state, code 1
    always @(*) begin
        assert (same_outputs);
        if (executor_state == 4'd1)
            assert (same_reading);
    end

endmodule
EOF

# PROOF 1, PDR FROM A START OF ZEROS
cat > "$work/shadow.ys" <<EOF
read_verilog $rtl/config_registers.v $rtl/revision_cell.v $rtl/request_executor.v $work/ties.v
hierarchy -check -top request_executor
select -module request_executor w:state
expose
select -clear
read_verilog $rtl/packet_parser.v $work/parser_changed.v
read_verilog -formal $work/shadow.v
hierarchy -check -top opcode_shadow
proc
flatten
opt_clean
chformal -lower
miter -assert opcode_shadow miter
hierarchy -top miter
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero
write_aiger -zinit -miter $work/shadow.aig
EOF
timeout 300 yosys -q -l "$work/shadow.log" "$work/shadow.ys" > /dev/null 2>&1 \
    || { grep ERROR "$work/shadow.log"; echo "PROOF FAIL proof 1 could not be built"; exit 1; }
timeout 300 yosys-abc -c "read_aiger $work/shadow.aig; pdr; print_status" > "$work/pdr.log" 2>&1
pdr=$(grep -E "Property proved|was asserted|Status =" "$work/pdr.log" | head -1)
echo "proof 1: $pdr"
case $pdr in
    "Property proved."*) ;;
    *) echo "PROOF FAIL proof 1 ($variant): the two parsers differ where the executor looks"; exit 1 ;;
esac

# PROOF 2, INDUCTION OVER EQUAL REGISTERS
# Both copies start from the same zeros, so equal next registers and outputs
# for equal registers and inputs make the two executors equal in every cycle.
cat > "$work/guard.ys" <<EOF
read_verilog $rtl/config_registers.v $rtl/revision_cell.v $rtl/request_executor.v $work/executor_guarded.v $work/ties.v
hierarchy -check
proc
flatten
opt_clean
equiv_make request_executor request_executor_guarded equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
EOF
if ! timeout 300 yosys -q -l "$work/guard.log" "$work/guard.ys" > /dev/null 2>&1; then
    grep -E "ERROR|Found a total" "$work/guard.log"
    echo "PROOF FAIL proof 2 ($variant): the guarded executor differs"
    exit 1
fi
echo "proof 2: $(grep -E "Of those cells" "$work/guard.log" | tail -1 | sed 's/^ *//')"
echo "PROOF PASS ($variant)"
