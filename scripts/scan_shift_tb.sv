`timescale 1ns/10ps

module scan_shift_tb;

    localparam int  CHAINS = 16;
    localparam int  MAX_LENGTH = 4096;
    localparam int  CHECKED = 200;               // bits compared at each scan_out
    localparam real HALF = 5.0;                  // 100 MHz shift clock

    // PORTS
    // Both port clocks shift together, since every chain lies within one domain.
    logic          clock = 1'b0;
    logic [15:0]   scan_in = '0;
    wire  [15:0]   scan_out;
    wire  [255:0]  ds_out;
    wire           bur_valid;
    wire  [63:0]   bur_data;
    wire  [15:0]   bur_tag;
    wire           pkt_in_ready;
    wire           pkt_out_valid;
    wire  [63:0]   pkt_out_data;
    wire           pkt_out_last;

    channelbill dut (
        .clk_dsp       (clock),
        .div_sync      (1'b0),
        .rst_dsp_n     (1'b1),
        .rst_est_n     (1'b1),
        .rst_ctl_n     (1'b1),
        .fe_clk        (clock),
        .rst_fe_n      (1'b1),
        .fe_valid      (1'b0),
        .fe_start      (4'd0),
        .fe_data       (128'd0),
        .ds_in         (256'd0),
        .ds_out        (ds_out),
        .bur_valid     (bur_valid),
        .bur_data      (bur_data),
        .bur_tag       (bur_tag),
        .bur_ready     (1'b1),
        .pkt_in_valid  (1'b0),
        .pkt_in_data   (64'd0),
        .pkt_in_last   (1'b0),
        .pkt_in_ready  (pkt_in_ready),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_data  (pkt_out_data),
        .pkt_out_last  (pkt_out_last),
        .pkt_out_ready (1'b1),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CHAIN LENGTHS
    // The chain file has one line a flop: chain, position, domain, instance.
    int    length [CHAINS];
    string domain [CHAINS];

    task automatic read_chains(string file);
        int    handle;
        int    chain;
        int    position;
        string line;
        string clock_name;
        handle = $fopen(file, "r");
        if (handle == 0)
            $fatal(1, "SCAN SHIFT FAIL cannot read %s", file);
        while ($fgets(line, handle)) begin
            if ($sscanf(line, "%d %d %s", chain, position, clock_name) != 3 || chain < 0 || chain >= CHAINS
                || position != length[chain])
                $fatal(1, "SCAN SHIFT FAIL unreadable line in %s: %s", file, line);
            length[chain]++;
            domain[chain] = clock_name;
        end
        $fclose(handle);
        foreach (length[chain])
            if (length[chain] == 0 || length[chain] > MAX_LENGTH)
                $fatal(1, "SCAN SHIFT FAIL chain %0d has %0d flops in %s", chain, length[chain], file);
    endtask

    // SHIFT
    // Each SDFH stage shows the complement of what it holds, so a chain of L flops gives
    // back its input of L cycles before, inverted when L is odd.
    bit [MAX_LENGTH + CHECKED - 1:0] pattern [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_miss [CHAINS];

    initial begin
        string file;
        int    cycles;
        int    failed;
        bit    expected;

        if (!$value$plusargs("chains=%s", file))
            $fatal(1, "SCAN SHIFT FAIL no +chains=FILE");
        read_chains(file);

        cycles = 0;
        foreach (length[chain]) begin
            cycles = length[chain] + CHECKED > cycles ? length[chain] + CHECKED : cycles;
            for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED; bit_index++)
                pattern[chain][bit_index] = $urandom;
            first_miss[chain] = -1;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            foreach (scan_in[chain])
                scan_in[chain] = pattern[chain][cycle];
            #HALF;
            foreach (length[chain]) begin
                if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
                    expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
                    if ($isunknown(scan_out[chain]))
                        unknowns[chain]++;
                    else if (scan_out[chain] !== expected)
                        mismatches[chain]++;
                    if (scan_out[chain] !== expected && first_miss[chain] < 0)
                        first_miss[chain] = cycle;
                end
            end
            clock = 1'b1;
            #HALF clock = 1'b0;
        end

        failed = 0;
        foreach (length[chain]) begin
            if (mismatches[chain] || unknowns[chain]) begin
                failed++;
                $display("chain %2d  %-7s  %5d flops  FAIL  %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                         chain, domain[chain], length[chain], mismatches[chain], unknowns[chain], CHECKED, first_miss[chain]);
            end else begin
                $display("chain %2d  %-7s  %5d flops  pass  %0d bits", chain, domain[chain], length[chain], CHECKED);
            end
        end
        if (failed)
            $fatal(1, "SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
        $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
