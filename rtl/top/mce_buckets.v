// Token buckets

module mce_buckets (
    input clk,
    input rst_n,
    input scan_en,
    input [15:0] refill_interval,
    input bucket_write,
    input [5:0] bucket_index,
    input [11:0] bucket_wdata,
    output [11:0] bucket_config,
    output [7:0] bucket_level,
    input [23:0] lane_bucket,
    input [3:0] lane_debit,
    output [15:0] lane_tokens
);

    reg [15:0] refill_wait;
    reg refill_tick;
    wire [3:0] token_table [0:63];
    wire [7:0] level_table [0:63];
    wire [11:0] config_table [0:63];

    genvar b;
    genvar d;
    genvar i;

    // Flags for a level of at least one to four tokens
    function [3:0] token_flags;
        input [8:0] amount;
        begin
            token_flags[0] = amount >= 9'd1;
            token_flags[1] = amount >= 9'd2;
            token_flags[2] = amount >= 9'd3;
            token_flags[3] = amount >= 9'd4;
        end
    endfunction

    // Count down the refill interval, restarting when a shorter one is written
    always @(posedge clk) begin
        if (!rst_n || refill_interval == 16'd0) begin
            refill_wait <= 16'hffff;
            refill_tick <= 1'b0;
        end else if (refill_wait == 16'd0 || refill_wait >= refill_interval) begin
            refill_wait <= refill_interval - 16'd1;
            refill_tick <= refill_wait == 16'd0;
        end else begin
            refill_wait <= refill_wait - 16'd1;
            refill_tick <= 1'b0;
        end
    end

    generate
        for (b = 0; b < 64; b = b + 1) begin : g_bucket
            localparam [5:0] INDEX = b;

            reg [7:0] burst;
            reg [3:0] rate;
            reg [7:0] level;
            reg [3:0] tokens;
            reg [7:0] next_level;
            reg [3:0] next_tokens;
            wire written = bucket_write && bucket_index == INDEX;
            wire config_clk;
            wire [3:0] hits;
            wire [8:0] refilled;
            wire [9:0] spare;

            // Burst and rate
            mce_clock_gate u_config_gate (
                .clk(clk),
                .enable(written | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(config_clk)
            );

            always @(posedge config_clk) begin
                if (!rst_n) begin
                    burst <= 8'd0;
                    rate <= 4'd0;
                end else begin
                    burst <= bucket_wdata[7:0];
                    rate <= bucket_wdata[11:8];
                end
            end

            // Add the refill and see how far it passes the burst
            assign refilled = {1'b0, level} + {5'd0, refill_tick ? rate : 4'd0};
            assign spare = {1'b0, refilled} - {2'b0, burst} - 10'd1;

            // Count the grants one-hot, lanes in pairs
            for (i = 0; i < 4; i = i + 1) begin : g_hit
                assign hits[i] = lane_debit[i] && lane_bucket[6*i +: 6] == INDEX;
            end

            wire [2:0] front = {hits[0] & hits[1], hits[0] ^ hits[1], ~(hits[0] | hits[1])};
            wire [2:0] back = {hits[2] & hits[3], hits[2] ^ hits[3], ~(hits[2] | hits[3])};
            wire [4:0] taken;

            assign taken[0] = front[0] & back[0];
            assign taken[1] = (front[0] & back[1]) | (front[1] & back[0]);
            assign taken[2] = (front[0] & back[2]) | (front[1] & back[1]) | (front[2] & back[0]);
            assign taken[3] = (front[1] & back[2]) | (front[2] & back[1]);
            assign taken[4] = front[2] & back[2];

            // Prepare the outcomes early, since the grants settle late in the cycle
            wire [4:0] over;
            wire [8:1] reach;
            wire [19:0] lows;
            wire [4:0] upper = refilled[7:3];
            wire [4:0] upper_less = refilled[7:3] - 5'd1;

            for (d = 0; d < 5; d = d + 1) begin : g_debit
                localparam [8:0] DEBITS = d;

                assign over[d] = !spare[9] && (d == 0 || spare[8:0] >= DEBITS);
                assign lows[4*d +: 4] = {1'b0, refilled[2:0]} - {1'b0, DEBITS[2:0]};
            end

            for (d = 1; d < 9; d = d + 1) begin : g_reach
                localparam [8:0] AMOUNT = d;

                assign reach[d] = refilled >= AMOUNT;
            end

            // Take the burst, a written value or zero through the clamp arm, which leaves one select at the end
            wire forced = written || !rst_n;
            wire [7:0] fixed_level = !rst_n ? 8'd0 : (written ? bucket_wdata[7:0] : burst);
            wire [3:0] fixed_tokens = token_flags({1'b0, fixed_level});
            wire clamped = forced || |(over & taken);
            wire [3:0] lower = ({4{taken[0]}} & lows[3:0]) | ({4{taken[1]}} & lows[7:4]) | ({4{taken[2]}} & lows[11:8])
                | ({4{taken[3]}} & lows[15:12]) | ({4{taken[4]}} & lows[19:16]);
            wire [7:0] lowered = {lower[3] ? upper_less : upper, lower[2:0]};

            always @* begin
                next_level = clamped ? fixed_level : lowered;
                next_tokens[0] = clamped ? fixed_tokens[0] : |(taken & reach[5:1]);
                next_tokens[1] = clamped ? fixed_tokens[1] : |(taken & reach[6:2]);
                next_tokens[2] = clamped ? fixed_tokens[2] : |(taken & reach[7:3]);
                next_tokens[3] = clamped ? fixed_tokens[3] : |(taken & reach[8:4]);
            end

            // A write fills the bucket and drops the grants of its cycle
            always @(posedge clk) begin
                level <= next_level;
                tokens <= next_tokens;
            end

            assign token_table[b] = tokens;
            assign level_table[b] = level;
            assign config_table[b] = {rate, burst};
        end

        // Select each lane's flags
        for (i = 0; i < 4; i = i + 1) begin : g_lane
            assign lane_tokens[4*i +: 4] = token_table[lane_bucket[6*i +: 6]];
        end
    endgenerate

    // Register port view
    assign bucket_config = config_table[bucket_index];
    assign bucket_level = level_table[bucket_index];

endmodule
