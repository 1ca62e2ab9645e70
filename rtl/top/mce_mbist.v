// MBIST sequencer

module mce_mbist (
    input             clk,
    input             rst_n,
    input             mbist_request,
    input             core_idle,
    output reg        mbist_hold,
    output reg        macro_start,
    input      [5:0]  top_done,
    input      [5:0]  top_fail,
    input      [3:0]  bank_done,
    input      [19:0] bank_fail,
    output reg        mbist_done,
    output reg [25:0] mbist_fail
);

    localparam [4:0] DRAIN_CYCLES = 5'd16;
    localparam [2:0] IDLE_CYCLES  = 3'd4;

    wire       request_sync;
    reg  [4:0] hold_count;
    reg  [2:0] idle_count;
    reg        engines_done;

    mce_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_request),
        .q     (request_sync)
    );

    // Hold the core until the next reset
    always @(posedge clk) begin
        if (!rst_n)
            mbist_hold <= 1'b0;
        else if (request_sync)
            mbist_hold <= 1'b1;
    end

    // Count the drain time
    always @(posedge clk) begin
        if (!rst_n)
            hold_count <= 5'd0;
        else if (mbist_hold && hold_count != DRAIN_CYCLES)
            hold_count <= hold_count + 5'd1;
    end

    // Count consecutive idle cycles
    always @(posedge clk) begin
        if (!rst_n)
            idle_count <= 3'd0;
        else if (hold_count != DRAIN_CYCLES || !core_idle)
            idle_count <= 3'd0;
        else if (idle_count != IDLE_CYCLES)
            idle_count <= idle_count + 3'd1;
    end

    // Start every engine
    always @(posedge clk) begin
        if (!rst_n)
            macro_start <= 1'b0;
        else if (idle_count == IDLE_CYCLES)
            macro_start <= 1'b1;
    end

    // Collect the result
    // Done is registered one cycle behind the fail bits, so that a reader
    // that sees done in another clock domain also sees the final fail bits.
    always @(posedge clk) begin
        if (!rst_n) begin
            engines_done <= 1'b0;
            mbist_done   <= 1'b0;
            mbist_fail   <= 26'd0;
        end else begin
            engines_done <= macro_start && &top_done && &bank_done;
            mbist_done   <= engines_done;
            mbist_fail   <= {bank_fail, top_fail};
        end
    end

endmodule
