// Copy admission

module mce_admit (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] lane_valid,
    input [3:0] lane_first,
    input [3:0] lane_last,
    input [3:0] lane_mirror,
    input [11:0] lane_port,
    input [31:0] lane_cell,
    input [7:0] lane_bank,
    input [111:0] lane_entry,
    output [23:0] lane_bucket,
    input [15:0] lane_tokens,
    output [3:0] lane_debit,
    output [3:0] lane_copy,
    output [47:0] lane_num,
    input [3:0] copy_return,
    input [1:0] desc_written,
    output reg [7:0] end_valid,
    output reg [255:0] end_desc,
    output reg [2:0] count_copies,
    output reg [2:0] count_drops_token,
    output reg [2:0] count_drops_room,
    output reg [2:0] count_truncated
);

    integer i;
    integer p;
    genvar n;
    genvar g;
    genvar j;

    // Port context
    reg [5:0] port_open;
    reg [11:0] port_num [0:5];
    reg [7:0] port_destination [0:5];
    reg [7:0] port_limit [0:5];
    reg [7:0] port_cells [0:5];

    // Copy numbers, staging room and bank credit
    reg [11:0] next_num;
    reg [3:0] reserved;
    reg [3:0] room;
    reg [7:0] credit [0:3];
    reg [3:0] has_credit;

    // Lane view
    wire [3:0] requested;
    wire [3:0] continuing;
    wire [3:0] credit_ok;
    wire [3:0] admit;
    wire [3:0] token;
    wire [14:0] guesses;
    wire [14:0] guess_tokens;
    wire [3:0] touch;
    wire [3:0] keep_open;
    wire [31:0] next_cells;
    wire [7:0] ends;
    wire [255:0] descs;
    wire [47:0] num_base;

    // Copy numbers for up to four admissions
    assign num_base[11:0] = next_num;
    assign num_base[23:12] = next_num + 12'd1;
    assign num_base[35:24] = next_num + 12'd2;
    assign num_base[47:36] = next_num + 12'd3;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            localparam integer BASE = (1 << n) - 1;

            wire [2:0] port = lane_port[3*n +: 3];
            wire enabled = lane_entry[28*n + 27];
            wire [7:0] session_destination = lane_entry[28*n + 19 +: 8];
            wire [7:0] limit = lane_entry[28*n + 11 +: 8];
            wire [5:0] bucket = lane_entry[28*n + 5 +: 6];
            wire [7:0] index = lane_cell[8*n +: 8];
            wire [1:0] bank = lane_bank[2*n +: 2];
            wire [3:0] flags = lane_tokens[4*n +: 4];
            wire known = port < 3'd6;
            wire single = lane_last[n] | (limit == 8'd1);
            wire [7:0] index_next = index + 8'd1;
            reg hit_open;
            reg [11:0] hit_num;
            reg [7:0] hit_destination;
            reg [7:0] hit_limit;
            reg [7:0] hit_cells;
            integer q;

            // Read the port context
            always @* begin
                hit_open = 1'b0;
                hit_num = 12'd0;
                hit_destination = 8'd0;
                hit_limit = 8'd0;
                hit_cells = 8'd0;
                for (q = 0; q < 6; q = q + 1) begin
                    if (port == q[2:0]) begin
                        hit_open = port_open[q];
                        hit_num = port_num[q];
                        hit_destination = port_destination[q];
                        hit_limit = port_limit[q];
                        hit_cells = port_cells[q];
                    end
                end
            end

            // Classify the cell
            wire at_limit = index_next == hit_limit;
            wire interrupted = lane_valid[n] & lane_first[n] & hit_open;

            assign credit_ok[n] = has_credit[bank];
            assign requested[n] = lane_valid[n] & lane_first[n] & lane_mirror[n] & known & enabled & (limit != 8'd0);
            assign continuing[n] = lane_valid[n] & ~lane_first[n] & hit_open;
            assign lane_bucket[6*n +: 6] = bucket;

            // Decide for every pattern of earlier admissions, so that the real ones only select
            for (g = 0; g < (1 << n); g = g + 1) begin : g_guess
                localparam [2:0] PATTERN = g;
                localparam [1:0] AHEAD = {1'b0, PATTERN[0]} + {1'b0, PATTERN[1]} + {1'b0, PATTERN[2]};

                wire [2:0] match;
                wire [1:0] same_ahead;

                for (j = 0; j < 3; j = j + 1) begin : g_match
                    if (j < n) begin : g_ahead
                        assign match[j] = PATTERN[j] && lane_entry[28*j + 5 +: 6] == bucket;
                    end else begin : g_behind
                        assign match[j] = 1'b0;
                    end
                end

                assign same_ahead = {1'b0, match[0]} + {1'b0, match[1]} + {1'b0, match[2]};
                assign guess_tokens[BASE + g] = flags[same_ahead];
                assign guesses[BASE + g] = requested[n] & credit_ok[n] & room[AHEAD] & flags[same_ahead];
            end

            // Copy number, copied cell and descriptor
            wire [1:0] rank;

            if (n == 0) begin : g_lead
                assign rank = 2'd0;
            end else begin : g_follow
                reg [1:0] ahead;
                integer r;

                always @* begin
                    ahead = 2'd0;
                    for (r = 0; r < n; r = r + 1) begin
                        ahead = ahead + {1'b0, admit[r]};
                    end
                end

                assign rank = ahead;
            end

            wire [11:0] num = admit[n] ? num_base[12*rank +: 12] : hit_num;
            wire ends_new = admit[n] & single;
            wire ends_open = continuing[n] & (~credit_ok[n] | lane_last[n] | at_limit);
            wire [7:0] cells = admit[n] ? 8'd1 : (credit_ok[n] ? index_next : index);
            wire truncated = ~lane_last[n] | ~credit_ok[n];
            wire [7:0] destination = admit[n] ? session_destination : hit_destination;

            assign lane_copy[n] = admit[n] | (continuing[n] & credit_ok[n]);
            assign lane_num[12*n +: 12] = num;
            assign ends[2*n] = interrupted;
            assign ends[2*n+1] = ends_new | ends_open;
            assign descs[64*n +: 32] = {hit_num, hit_destination, hit_cells, port, 1'b1};
            assign descs[64*n+32 +: 32] = {num, destination, cells, port, truncated};

            // Context update of this lane's port
            assign touch[n] = lane_valid[n] & known & (lane_first[n] | hit_open);
            assign keep_open[n] = lane_first[n] ? (admit[n] & ~single) : (credit_ok[n] & ~lane_last[n] & ~at_limit);
            assign next_cells[8*n +: 8] = lane_first[n] ? 8'd1 : index_next;
        end
    endgenerate

    // Pick the real outcome lane by lane
    wire admit_0 = guesses[0];
    wire [1:0] guess_1 = guesses[2:1];
    wire admit_1 = guess_1[admit_0];
    wire [3:0] guess_2 = guesses[6:3];
    wire admit_2 = guess_2[{admit_1, admit_0}];
    wire [7:0] guess_3 = guesses[14:7];
    wire admit_3 = guess_3[{admit_2, admit_1, admit_0}];
    wire [1:0] token_1 = guess_tokens[2:1];
    wire [3:0] token_2 = guess_tokens[6:3];
    wire [7:0] token_3 = guess_tokens[14:7];

    assign admit = {admit_3, admit_2, admit_1, admit_0};
    assign token[0] = guess_tokens[0];
    assign token[1] = token_1[admit_0];
    assign token[2] = token_2[{admit_1, admit_0}];
    assign token[3] = token_3[{admit_2, admit_1, admit_0}];
    assign lane_debit = admit;

    wire [2:0] admitted = {2'd0, admit[0]} + {2'd0, admit[1]} + {2'd0, admit[2]} + {2'd0, admit[3]};

    // Update the port context
    always @(posedge clk) begin
        if (!rst_n) begin
            port_open <= 6'd0;
        end else begin
            for (p = 0; p < 6; p = p + 1) begin
                for (i = 3; i >= 0; i = i - 1) begin
                    if (touch[i] && lane_port[3*i +: 3] == p[2:0]) begin
                        port_open[p] <= keep_open[i];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 6; p = p + 1) begin
            for (i = 3; i >= 0; i = i - 1) begin
                if (touch[i] && lane_port[3*i +: 3] == p[2:0]) begin
                    port_cells[p] <= next_cells[8*i +: 8];
                    if (admit[i]) begin
                        port_num[p] <= lane_num[12*i +: 12];
                        port_destination[p] <= lane_entry[28*i + 19 +: 8];
                        port_limit[p] <= lane_entry[28*i + 11 +: 8];
                    end
                end
            end
        end
    end

    // Copy numbers and staging room
    wire [3:0] reserved_next = reserved + {1'b0, admitted} - {2'd0, desc_written};

    always @(posedge clk) begin
        if (!rst_n) begin
            next_num <= 12'd0;
            reserved <= 4'd0;
            room <= 4'b1111;
        end else begin
            next_num <= next_num + {9'd0, admitted};
            reserved <= reserved_next;
            room[0] <= reserved_next <= 4'd7;
            room[1] <= reserved_next <= 4'd6;
            room[2] <= reserved_next <= 4'd5;
            room[3] <= reserved_next <= 4'd4;
        end
    end

    // Bank credit, taken by a copied cell and given back by its copy read
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_credit
            localparam [1:0] BANK = n;

            wire taken = (lane_copy[0] && lane_bank[1:0] == BANK) || (lane_copy[1] && lane_bank[3:2] == BANK)
                || (lane_copy[2] && lane_bank[5:4] == BANK) || (lane_copy[3] && lane_bank[7:6] == BANK);
            wire [7:0] credit_next = credit[n] + {7'd0, copy_return[n]} - {7'd0, taken};

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit[n] <= 8'd128;
                    has_credit[n] <= 1'b1;
                end else begin
                    credit[n] <= credit_next;
                    has_credit[n] <= credit_next != 8'd0;
                end
            end
        end
    endgenerate

    // Ending copies, interrupted ones first
    always @(posedge clk) begin
        if (!rst_n) begin
            end_valid <= 8'd0;
        end else begin
            end_valid <= ends;
        end
    end

    wire desc_clk;

    mce_clock_gate u_desc_gate (
        .clk(clk),
        .enable(|lane_valid),
        .test_enable(scan_en),
        .gated_clk(desc_clk)
    );

    always @(posedge desc_clk) begin
        end_desc <= descs;
    end

    // Event counts
    reg [3:0] admitted_q;
    reg [3:0] dropped_token;
    reg [3:0] dropped_room;
    reg [3:0] truncated_count;

    always @* begin
        truncated_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            truncated_count = truncated_count + {3'd0, end_valid[i] & end_desc[32*i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            admitted_q <= 4'd0;
            dropped_token <= 4'd0;
            dropped_room <= 4'd0;
            count_copies <= 3'd0;
            count_drops_token <= 3'd0;
            count_drops_room <= 3'd0;
            count_truncated <= 3'd0;
        end else begin
            admitted_q <= admit;
            dropped_token <= requested & ~token;
            dropped_room <= requested & token & ~admit;
            count_copies <= ones(admitted_q);
            count_drops_token <= ones(dropped_token);
            count_drops_room <= ones(dropped_room);
            count_truncated <= truncated_count[3] ? 3'd7 : truncated_count[2:0];
        end
    end

    function [2:0] ones;
        input [3:0] bits;
        begin
            ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

endmodule
