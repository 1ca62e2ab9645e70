    // Enqueue queue checks, read at the end of a copy of bank_subbank

    reg formal_ready = 1'b0;

    always @(posedge clk) begin
        formal_ready <= 1'b1;
    end

    // Start in reset
    always @(*) begin
        if (!formal_ready) assume (!rst_n);
    end

    // Bound the queue, and pop it whenever it is full
    always @(*) begin
        if (formal_ready) begin
            assert (enq_count <= ENQ_MARK + 4'd1);
            assert (enq_count <= 4'd8);
            if (enq_count == 4'd8) assert (enq_write);
        end
    end

    // Stop reads at the mark, with the hold raised whenever they stop
    always @(*) begin
        if (formal_ready) begin
            if (issue) assert (enq_count < ENQ_MARK);
            assert (enq_busy == (enq_count >= ENQ_MARK));
            if (read_pending) assert (enq_count <= ENQ_MARK);
        end
    end

    // Tie the entries to head, tail and count, which carries the induction
    always @(*) begin
        if (formal_ready) assert (enq_tail == enq_head + enq_count[2:0]);
    end

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_formal_slot
            localparam [2:0] SLOT = i;
            wire [2:0] behind = SLOT - enq_head;

            always @(*) begin
                if (formal_ready) assert (enq_slot_valid[i] == ({1'b0, behind} < enq_count));
            end
        end
    endgenerate

    // Reach the bound, and a push into the full queue
    always @(*) begin
        if (formal_ready) begin
            cover (enq_count == ENQ_MARK + 4'd1);
            cover (enq_count == 4'd8 && enq_valid && rst_n);
        end
    end
