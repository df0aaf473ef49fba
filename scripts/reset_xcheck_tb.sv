`timescale 1ns/1ps

module reset_xcheck_tb #(
    parameter int PREEQ_LANES = 1
);

    localparam real DSP_HALF = 0.48828125;
    localparam real FE_HALF  = 4.8828125;
    localparam int  RESET_CYCLES = 200;          // clk_dsp cycles, covers 16 fe_clk cycles
    localparam int  CHECK_FROM   = 40;           // synchronized resets have asserted by then
    localparam int  READY_LIMIT  = 256;          // clk_dsp cycles from release to pkt_in_ready

    // PORTS
    logic          clk_dsp   = 1'b0;
    logic          fe_clk    = 1'b0;
    logic          div_sync  = 1'b0;
    logic          rst_dsp_n = 1'b0;
    logic          rst_est_n = 1'b0;
    logic          rst_ctl_n = 1'b0;
    logic          rst_fe_n  = 1'b0;
    logic          fe_valid  = 1'b0;
    logic [3:0]    fe_start  = '0;
    logic [127:0]  fe_data   = '0;
    logic [255:0]  ds_in     = '0;
    wire  [255:0]  ds_out;
    wire           bur_valid;
    wire  [63:0]   bur_data;
    wire  [15:0]   bur_tag;
    logic          bur_ready = 1'b1;
    logic          pkt_in_valid = 1'b0;
    logic [63:0]   pkt_in_data  = '0;
    logic          pkt_in_last  = 1'b0;
    wire           pkt_in_ready;
    wire           pkt_out_valid;
    wire  [63:0]   pkt_out_data;
    wire           pkt_out_last;
    logic          pkt_out_ready = 1'b1;
    logic          scan_en   = 1'b0;
    logic          scan_mode = 1'b0;
    logic [15:0]   scan_in   = '0;
    wire  [15:0]   scan_out;

    channelbill #(
        .PREEQ_LANES (PREEQ_LANES)
    ) dut (.*);

    // FE_CLK
    // The front-end clock runs off the clk_dsp grid, as an asynchronous clock does.
    initial begin
        #0.3;
        forever begin
            #FE_HALF fe_clk = 1'b1;
            #FE_HALF fe_clk = 1'b0;
        end
    end

    // CLK_DSP AND THE CLK_CTL PHASE
    // div_sync is sampled at rising edge sync_edge, so edge sync_edge + 2 is a clk_ctl
    // edge, and every fourth one after it.
    int  cycle = 0;
    int  sync_edge = -1;
    int  errors = 0;
    bit  checking = 1'b0;

    function automatic bit ctl_edge(int number);
        return sync_edge >= 0 && number >= sync_edge + 2 && (number - sync_edge - 2) % 4 == 0;
    endfunction

    task automatic fail(string what);
        errors++;
        if (errors <= 20)
            $error("RESET XCHECK FAIL %s (clk_dsp cycle %0d)", what, cycle);
    endtask

    // UNKNOWN OUTPUTS
    task automatic check_outputs();
        if ($isunknown({pkt_in_ready, pkt_out_valid, pkt_out_last, bur_valid}))
            fail($sformatf("control output unknown: pkt_in_ready %b pkt_out_valid %b pkt_out_last %b bur_valid %b",
                           pkt_in_ready, pkt_out_valid, pkt_out_last, bur_valid));
        if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data))
            fail($sformatf("pkt_out_data unknown while valid: %h", pkt_out_data));
        if (bur_valid === 1'b1 && $isunknown({bur_data, bur_tag}))
            fail($sformatf("bur_data or bur_tag unknown while valid: %h %h", bur_data, bur_tag));
        if ($isunknown(scan_out))
            fail($sformatf("scan_out unknown: %h", scan_out));
    endtask

    // One clk_dsp period. Words offered and taken at a clk_ctl edge are recorded from the
    // values that stand just before it.
    logic [63:0] received [$];
    bit          request_taken;

    task automatic tick();
        bit at_ctl;
        at_ctl = ctl_edge(cycle + 1);
        request_taken = at_ctl && pkt_in_valid && pkt_in_ready === 1'b1;
        if (at_ctl && pkt_out_valid === 1'b1 && pkt_out_ready)
            received.push_back(pkt_out_data);
        #DSP_HALF clk_dsp = 1'b1;
        cycle++;
        #DSP_HALF clk_dsp = 1'b0;
        if (checking)
            check_outputs();
    endtask

    // PACKETS
    function automatic logic [63:0] header(logic [3:0] opcode, logic [1:0] channel, logic [7:0] tag);
        logic [63:0] word;
        word = {opcode, channel, 2'b00, 16'd0, 16'd0, tag, 16'd0};
        word[0] = ^word[63:1];
        return word;
    endfunction

    task automatic send(logic [63:0] word);
        pkt_in_data  = word;
        pkt_in_last  = 1'b1;
        pkt_in_valid = 1'b1;
        do tick(); while (!request_taken);
        pkt_in_valid = 1'b0;
        pkt_in_last  = 1'b0;
        pkt_in_data  = '0;
    endtask

    task automatic response(int words, output logic [63:0] data [$]);
        int waited = 0;
        while (received.size() < words + 1 && waited < 400) begin
            tick();
            waited++;
        end
        if (received.size() < words + 1) begin
            fail($sformatf("response of %0d words, %0d arrived", words + 1, received.size()));
            data = {};
            return;
        end
        data = received[0:words];
        received = received[words + 1:$];
    endtask

    task automatic expect_field(string name, logic [63:0] value, logic [63:0] wanted);
        if (value !== wanted)
            fail($sformatf("%s is %h after a full reset, expected %h", name, value, wanted));
    endtask

    // RESET SEQUENCE AND READS
    logic [63:0] words [$];

    initial begin
        for (int i = 0; i < RESET_CYCLES; i++) begin
            div_sync = (i == 20);
            if (div_sync)
                sync_edge = cycle + 1;
            checking = (i >= CHECK_FROM);
            tick();
        end
        div_sync = 1'b0;

        // release at a clk_ctl edge
        while (!ctl_edge(cycle + 1))
            tick();
        rst_dsp_n = 1'b1;
        rst_est_n = 1'b1;
        rst_ctl_n = 1'b1;
        rst_fe_n  = 1'b1;

        for (int i = 0; i < READY_LIMIT && pkt_in_ready !== 1'b1; i++)
            tick();
        if (pkt_in_ready !== 1'b1)
            fail("pkt_in_ready stays low after the reset");

        // status of each channel
        for (int channel = 0; channel < 4; channel++) begin
            send(header(4'd7, channel[1:0], 8'(channel)));
            response(3, words);
            if (words.size() == 4) begin
                $display("status of channel %0d: %h %h %h", channel, words[1], words[2], words[3]);
                if ($isunknown({words[0], words[1], words[2], words[3]}))
                    fail($sformatf("status of channel %0d has unknown bits: %h %h %h %h",
                                   channel, words[0], words[1], words[2], words[3]));
                expect_field("status code", words[0][11:8], 0);
                expect_field("symbols dropped", words[1][15:0], 0);
                expect_field("symbols captured", words[1][31:16], 0);
                expect_field("capture and engine idle", words[1][33:32], 2'b11);
                expect_field("probe armed", words[2][0], 0);
                expect_field("estimates, coefficients valid, update running", words[2][13:11], 0);
                expect_field("offset valid", words[3][40], 0);
            end
        end

        // timing offset
        send(header(4'd6, 2'd0, 8'd9));
        response(1, words);
        if (words.size() == 2) begin
            $display("timing offset: %h", words[1]);
            if ($isunknown({words[0], words[1]}))
                fail($sformatf("offset read has unknown bits: %h %h", words[0], words[1]));
            expect_field("offset valid", words[1][40], 0);
        end

        repeat (200)
            tick();

        if (errors)
            $fatal(1, "RESET XCHECK FAIL %0d errors", errors);
        $display("RESET XCHECK PASS, %0d clk_dsp cycles", cycle);
        $finish;
    end

endmodule
