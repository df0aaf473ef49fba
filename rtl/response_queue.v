// Response words to the fabric through a two-word queue and the output register.
module response_queue (
    input  wire        clk_ctl,
    input  wire        ctl_reset,
    input  wire        port_reset,      // one edge ahead of ctl_reset
    input  wire        all_reset_ctl,

    // EXECUTOR
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        push_last,
    output wire        room,

    // FABRIC
    output wire        pkt_out_valid,
    output wire [63:0] pkt_out_data,
    output wire        pkt_out_last,
    input  wire        pkt_out_ready
);

    // opcode 15, status ABORTED, length 0, even parity
    localparam [63:0] ABORT_WORD = 64'hF000_0000_0000_0701;

    // QUEUE
    reg [64:0] entry0;
    reg [64:0] entry1;
    reg [1:0]  count;
    reg        read_ptr;
    reg        write_ptr;

    always @(posedge clk_ctl) begin
        if (push & ~write_ptr)
            entry0 <= {push_last, push_data};
        if (push & write_ptr)
            entry1 <= {push_last, push_data};
    end

    wire        queued     = (count != 2'd0);
    wire [64:0] queue_head = read_ptr ? entry1 : entry0;

    assign room = ~count[1];

    // OUTPUT REGISTER
    reg        out_valid;
    reg [63:0] out_data;
    reg        out_last;
    reg        abort_due;

    wire sent   = out_valid & pkt_out_ready;
    wire load   = ~out_valid | pkt_out_ready;
    wire unload = load & ~abort_due & queued & ~port_reset;

    always @(posedge clk_ctl) begin
        if (ctl_reset) begin
            count     <= 2'd0;
            read_ptr  <= 1'b0;
            write_ptr <= 1'b0;
        end else begin
            if (push)
                write_ptr <= ~write_ptr;
            if (unload)
                read_ptr <= ~read_ptr;
            count <= count + {1'b0, push} - {1'b0, unload};
        end
    end

    // Data falls to zero while nothing is offered, so the bus never shows a
    // queue entry that was not written. The register clears one edge before
    // the queue, so a word taken at its last offer is still seen by the
    // framing below.
    always @(posedge clk_ctl) begin
        if (port_reset) begin
            out_valid <= 1'b0;
            out_data  <= 64'd0;
            out_last  <= 1'b0;
        end else if (load) begin
            out_valid <= abort_due | queued;
            out_data  <= abort_due ? ABORT_WORD : (queued ? queue_head[63:0] : 64'd0);
            out_last  <= abort_due | (queued & queue_head[64]);
        end
    end

    // FRAMING ACROSS A CONTROL RESET
    // A response cut by a reset of clk_ctl alone is closed by the abort word
    // as soon as the reset ends. Only a full reset forgets it.
    reg packet_open;

    always @(posedge clk_ctl) begin
        if (all_reset_ctl) begin
            packet_open <= 1'b0;
            abort_due   <= 1'b0;
        end else begin
            if (sent)
                packet_open <= ~out_last;
            if (ctl_reset)
                abort_due <= sent ? ~out_last : packet_open;
            else if (load)
                abort_due <= 1'b0;
        end
    end

    assign pkt_out_valid = out_valid;
    assign pkt_out_data  = out_data;
    assign pkt_out_last  = out_last;

endmodule
