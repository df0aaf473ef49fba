// Fabric request input with its port registers, a two-word buffer and the ready register.
module request_queue (
    input  wire        clk_ctl,
    input  wire        ctl_reset,
    input  wire        port_reset,      // one edge ahead of ctl_reset
    input  wire        all_reset_ctl,
    input  wire        dsp_reset,
    input  wire        est_reset,

    // FABRIC
    input  wire        pkt_in_valid,
    input  wire [63:0] pkt_in_data,
    input  wire        pkt_in_last,
    output wire        pkt_in_ready,

    // PARSER
    output wire        head_valid,
    output wire [63:0] head_data,
    output wire        head_last,
    input  wire        pop
);

    // PORT REGISTERS
    reg        port_valid;
    reg [63:0] port_data;
    reg        port_last;
    reg        ready;
    reg        ready_seen;          // ready as the port registers loaded

    always @(posedge clk_ctl) begin
        port_valid <= pkt_in_valid;
        port_data  <= pkt_in_data;
        port_last  <= pkt_in_last;
    end

    // Not cleared by ctl_reset: a word taken at the first edge of that reset
    // must still be counted by the framing flags below.
    always @(posedge clk_ctl) begin
        if (all_reset_ctl)
            ready_seen <= 1'b0;
        else
            ready_seen <= ready;
    end

    wire taken = port_valid & ready_seen;

    // FRAMING FLAGS
    // Both survive a reset of clk_ctl alone, so that the rest of a packet cut
    // by that reset can be dropped through its last word.
    reg packet_open;
    reg discard;

    always @(posedge clk_ctl) begin
        if (all_reset_ctl) begin
            packet_open <= 1'b0;
            discard     <= 1'b0;
        end else begin
            if (taken)
                packet_open <= ~port_last;
            if (ctl_reset)
                discard <= taken ? ~port_last : packet_open;
            else if (taken & port_last)
                discard <= 1'b0;
        end
    end

    wire incoming = taken & ~discard & ~ctl_reset;

    // BUFFER
    reg [64:0] entry0;
    reg [64:0] entry1;
    reg [1:0]  count;
    reg        read_ptr;
    reg        write_ptr;

    wire       buffered = (count != 2'd0);
    wire [64:0] buffer_head = read_ptr ? entry1 : entry0;
    wire       store = incoming & (buffered | ~pop);
    wire       unload = pop & buffered;

    assign head_valid = buffered | incoming;
    assign head_data  = buffered ? buffer_head[63:0] : port_data;
    assign head_last  = buffered ? buffer_head[64] : port_last;

    always @(posedge clk_ctl) begin
        if (store & ~write_ptr)
            entry0 <= {port_last, port_data};
        if (store & write_ptr)
            entry1 <= {port_last, port_data};
    end

    always @(posedge clk_ctl) begin
        if (ctl_reset) begin
            count     <= 2'd0;
            read_ptr  <= 1'b0;
            write_ptr <= 1'b0;
        end else begin
            if (store)
                write_ptr <= ~write_ptr;
            if (unload)
                read_ptr <= ~read_ptr;
            count <= count + {1'b0, store} - {1'b0, unload};
        end
    end

    // READY
    // Ready is a register, so a word may land one edge after it falls. Words
    // still to come are counted as buffered, in the port registers, or offered
    // now, and ready stays high only while two more fit.
    // Ready clears one edge before the logic behind it, so no word is taken at
    // the edge where the buffer clears. The last word, taken one edge earlier,
    // is counted by the framing flags above.
    reg  [2:0] holdoff;
    wire       domain_reset = port_reset | dsp_reset | est_reset;
    wire [2:0] pending = {1'b0, count} + {2'b00, taken} + {2'b00, ready} - {2'b00, pop};

    // The clk_dsp and clk_est resets can end between clk_ctl edges, so they
    // hold ready low one edge longer to give four whole clk_ctl cycles.
    always @(posedge clk_ctl) begin
        if (domain_reset) begin
            holdoff <= (dsp_reset | est_reset) ? 3'd5 : 3'd4;
            ready   <= 1'b0;
        end else begin
            if (holdoff != 3'd0)
                holdoff <= holdoff - 3'd1;
            ready <= (holdoff <= 3'd1) & (pending <= 3'd1);
        end
    end

    assign pkt_in_ready = ready;

endmodule
