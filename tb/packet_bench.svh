    // HEADERS
    function automatic logic [63:0] header(int opcode, int channel, int address, int length, int tag, int status);
        logic [63:0] word;
        word = {opcode[3:0], channel[1:0], 2'b00, address[15:0], length[15:0], tag[7:0], 4'd0, status[3:0], 7'd0, 1'b0};
        word[0] = ^word[63:1];
        return word;
    endfunction

    function automatic logic [63:0] reply_header(logic [63:0] request, int status, int length);
        return header(request[63:60], request[59:58], request[55:40], length, request[23:16], status);
    endfunction

    // REQUEST SIDE
    logic [64:0]  in_queue [$];              // {last, data}
    int           in_owner [$];              // request number of each queued word
    logic [64:0]  in_word        = 65'd0;
    int           in_word_owner  = -1;
    bit           in_offered     = 1'b0;
    int           in_gap_percent = 0;
    longint       in_words_taken = 0;
    longint       req_taken [int];           // clk_ctl edge that took each request's last word
    int           request_count  = 0;
    int           next_tag       = 1;

    // RESPONSE SIDE
    localparam int KIND_PLAIN  = 0;
    localparam int KIND_CLOSED = 1;          // closed by the abort word right after its header
    localparam int KIND_CUT    = 2;          // closed by the abort word somewhere in its data

    int           out_ready_percent = 100;
    longint       out_ready_limit   = -1;    // pkt_out_ready stays low once this many words are taken
    longint       out_words_taken   = 0;
    logic [63:0]  out_words [$];
    bit           out_offer_seen    = 1'b0;
    longint       out_offer_cycle   = 0;
    bit           out_offer_held    = 1'b0;
    logic [64:0]  out_offer         = 65'd0;
    int           responses_done    = 0;
    int           responses_waited  = 0;
    bit           unchecked_traffic = 1'b0;  // random traffic: only the handshakes are checked
    longint       last_response_end = 0;

    int           exp_request [$];
    logic [63:0]  exp_header [$];
    int           exp_bound [$];
    int           exp_kind [$];
    logic [63:0]  request_words [$];
    logic [63:0]  reply [$];
    longint       reply_latency = 0;         // clk_ctl cycles, last request word to reply header

    // Responses that a reset may cut are kept whole, packet after packet,
    // and judged by the run.
    bit           keep_responses = 1'b0;
    logic [63:0]  kept_words [$];
    int           kept_sizes [$];
    longint       kept_offered [$];          // clk_ctl edge that put the header on the port

    // RESET RULES AT THE PACKET PORT
    int           ctl_low_edges    = 0;
    int           domain_low_edges = 0;
    int           released_edges   = 100;
    bit           accept_watch     = 1'b0;
    int           accept_wait      = 0;

    function automatic void reset_packet_state();
        in_queue.delete();
        in_owner.delete();
        in_offered = 1'b0;
        in_word_owner = -1;
        out_words.delete();
        out_offer_seen = 1'b0;
        out_offer_held = 1'b0;
        exp_request.delete();
        exp_header.delete();
        exp_bound.delete();
        exp_kind.delete();
        responses_done = 0;
        responses_waited = 0;
        last_response_end = 0;
    endfunction

    function automatic void packet_edge();
        // request word taken
        if (s_in_valid && s_in_ready) begin
            in_words_taken++;
            if (in_word_owner >= 0 && in_word[64])
                req_taken[in_word_owner] = ctl_cycle;
            in_offered = 1'b0;
        end

        // response word
        if (checks_on && out_offer_held && (!s_out_valid || {s_out_last, s_out_data} !== out_offer))
            fail("pkt_out_valid fell or the word changed before it was taken");
        out_offer_held = s_out_valid && !s_out_ready && s_rst_ctl_n;
        out_offer = {s_out_last, s_out_data};
        // the word was put on the port at the previous clk_ctl edge
        if (s_out_valid && !out_offer_seen) begin
            out_offer_seen = 1'b1;
            out_offer_cycle = ctl_cycle - 1;
        end
        if (s_out_valid && s_out_ready) begin
            out_words_taken++;
            out_words.push_back(s_out_data);
            if (s_out_last) begin
                check_response();
                out_words.delete();
                out_offer_seen = 1'b0;
            end
        end

        // a word offered after a reset must be taken soon
        if (accept_watch && s_in_valid) begin
            if (s_in_ready) begin
                accept_watch = 1'b0;
            end else if (++accept_wait > READY_BOUND) begin
                fail($sformatf("pkt_in_ready stayed low %0d clk_ctl cycles after a reset with a word offered", accept_wait));
                accept_watch = 1'b0;
            end
        end

        // ready and valid around resets
        if (checks_on) begin
            if (ctl_low_edges >= 3 && (s_in_ready || s_out_valid))
                fail("pkt_in_ready or pkt_out_valid is high after the third clk_ctl edge of rst_ctl_n");
            if (domain_low_edges >= 3 && s_in_ready)
                fail("pkt_in_ready is high while clk_dsp or clk_est is in reset");
            if (released_edges >= 1 && released_edges <= 4 && s_in_ready)
                fail($sformatf("pkt_in_ready rose %0d clk_ctl cycles after a reset ended", released_edges - 1));
        end
        ctl_low_edges = s_rst_ctl_n ? 0 : ctl_low_edges + 1;
        domain_low_edges = (s_rst_dsp_n && s_rst_est_n) ? 0 : domain_low_edges + 1;
        if (!s_rst_ctl_n || !s_rst_dsp_n || !s_rst_est_n) begin
            released_edges = 0;
            accept_watch = 1'b0;
        end else if (released_edges < 100) begin
            released_edges++;
            if (released_edges == 1) begin
                accept_watch = checks_on;
                accept_wait = 0;
            end
        end
    endfunction

    function automatic void packet_drive();
        if (!in_offered && in_queue.size() > 0 && (in_gap_percent == 0 || $urandom_range(99) >= in_gap_percent)) begin
            in_word = in_queue.pop_front();
            in_word_owner = in_owner.pop_front();
            in_offered = 1'b1;
        end
        pkt_in_valid = in_offered;
        pkt_in_data = in_offered ? in_word[63:0] : {$urandom, $urandom};
        pkt_in_last = in_offered ? in_word[64] : 1'($urandom);
        if (out_ready_limit >= 0)
            pkt_out_ready = out_words_taken < out_ready_limit;
        else
            pkt_out_ready = $urandom_range(99) < out_ready_percent;
    endfunction

    // REQUEST BUILDING
    function automatic void build(int opcode, int channel, int address, int length);
        request_words.delete();
        request_words.push_back(header(opcode, channel, address, length, next_tag, 0));
        next_tag = (next_tag + 1) % 256;
    endfunction

    function automatic void add(logic [63:0] word);
        request_words.push_back(word);
    endfunction

    // Queues request_words as one packet; status < 0 expects no response.
    function automatic void issue(int status, int length, int bound = RESPONSE_BOUND, int kind = KIND_PLAIN);
        int request;
        request = request_count++;
        foreach (request_words[i]) begin
            in_queue.push_back({i == request_words.size() - 1, request_words[i]});
            in_owner.push_back(request);
        end
        if (status >= 0) begin
            exp_request.push_back(request);
            exp_header.push_back(reply_header(request_words[0], status, length));
            exp_bound.push_back(bound);
            exp_kind.push_back(kind);
        end
    endfunction

    // Checks a whole response against the oldest expectation: header,
    // length, latency, or one abort word closing it. Data words go to reply.
    function automatic void check_response();
        int request;
        int bound;
        int kind;
        longint start;
        logic [63:0] expected;
        logic [63:0] closing;
        if (keep_responses) begin
            foreach (out_words[i])
                kept_words.push_back(out_words[i]);
            kept_sizes.push_back(out_words.size());
            kept_offered.push_back(out_offer_cycle);
            last_response_end = ctl_cycle;
            return;
        end
        responses_done++;
        if (unchecked_traffic)
            return;
        if (exp_request.size() == 0) begin
            fail($sformatf("a response arrived that no request expects, header %h", out_words[0]));
            return;
        end
        request = exp_request.pop_front();
        expected = exp_header.pop_front();
        bound = exp_bound.pop_front();
        kind = exp_kind.pop_front();
        reply.delete();
        for (int i = 1; i < out_words.size(); i++)
            reply.push_back(out_words[i]);
        if (out_words[0] !== expected)
            fail($sformatf("request %0d: response header %h, expected %h", request, out_words[0], expected));
        if (kind != KIND_PLAIN) begin
            closing = reply.size() > 0 ? reply.pop_back() : 64'd0;
            if (closing[63:60] != OP_ABORT || closing[39:24] != 0 || closing[11:8] != ABORTED || closing[57:56] != 0
                || closing[15:12] != 0 || closing[7:1] != 0 || ^closing != 1'b0)
                fail($sformatf("request %0d: open response ends with %h, not with the abort word", request, closing));
            if (kind == KIND_CLOSED ? reply.size() != 0 : reply.size() >= int'(expected[39:24]))
                fail($sformatf("request %0d: %0d data words before the abort word", request, reply.size()));
        end else begin
            if (reply.size() != int'(expected[39:24]))
                fail($sformatf("request %0d: %0d response data words, expected %0d", request, reply.size(), expected[39:24]));
            if (!req_taken.exists(request)) begin
                fail($sformatf("request %0d answered before its last word was taken", request));
            end else begin
                start = req_taken[request] > last_response_end ? req_taken[request] : last_response_end;
                reply_latency = out_offer_cycle - req_taken[request];
                if (out_offer_cycle - start > bound)
                    fail($sformatf("request %0d (opcode %0d): response %0d clk_ctl cycles after the request, bound %0d",
                                   request, expected[63:60], out_offer_cycle - start, bound));
            end
        end
        last_response_end = ctl_cycle;
    endfunction

    // Waits for one more response; the engine has checked it by then.
    task automatic collect(longint cycles = 60000);
        longint limit;
        responses_waited++;
        limit = dsp_cycle + cycles;
        while (responses_done < responses_waited && dsp_cycle < limit)
            @(posedge ctl_tick);
        if (responses_done < responses_waited) begin
            fail("a response did not arrive");
            responses_done = responses_waited;
        end
    endtask

    task automatic transact(int status, int length, int bound = RESPONSE_BOUND);
        issue(status, length, bound);
        collect();
    endtask
