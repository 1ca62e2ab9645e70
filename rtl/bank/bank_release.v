// Pointer return queue

module bank_release (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] read_active,
    input [3:0] free_valid,
    input [43:0] free_index,
    output ret_valid,
    output [12:0] ret_ptr,
    output ret_stop,
    output pending
);

    genvar i;

    // Append the sub-bank to each free
    wire [51:0] free_ptrs = {free_index[43:33], 2'd3, free_index[32:22], 2'd2, free_index[21:11], 2'd1, free_index[10:0], 2'd0};

    reg [2:0] return_head;
    reg [2:0] return_tail;
    reg [3:0] return_count;
    wire [103:0] return_entries;
    wire queue_empty = (return_count == 4'd0);

    // Send the lowest free straight to the release register when the queue is empty
    wire [3:0] lowest_free = free_valid & (~free_valid + 4'd1);
    wire [3:0] bypass = lowest_free & {4{queue_empty}};
    wire [3:0] push = free_valid & ~bypass;
    wire [12:0] bypass_ptr = ({13{lowest_free[0]}} & free_ptrs[12:0]) | ({13{lowest_free[1]}} & free_ptrs[25:13]) | ({13{lowest_free[2]}} & free_ptrs[38:26]) | ({13{lowest_free[3]}} & free_ptrs[51:39]);

    // Pack the pushes behind the tail
    wire [2:0] slot0 = return_tail;
    wire [2:0] slot1 = return_tail + {2'd0, push[0]};
    wire [2:0] slot2 = slot1 + {2'd0, push[1]};
    wire [2:0] slot3 = slot2 + {2'd0, push[2]};
    wire [2:0] push_count = {2'd0, push[0]} + {2'd0, push[1]} + {2'd0, push[2]} + {2'd0, push[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            return_head <= 3'd0;
            return_tail <= 3'd0;
            return_count <= 4'd0;
        end else begin
            return_head <= return_head + {2'd0, ~queue_empty};
            return_tail <= return_tail + push_count;
            return_count <= return_count + {1'b0, push_count} - {3'd0, ~queue_empty};
        end
    end

    // Store queue entries. The four entries behind the tail are clocked
    // whenever a sub-bank checks a counter, because the frees come too late
    // for the gate enable, and an entry without a push takes a value nobody
    // reads. This is safe only while ret_stop keeps the queue at five or fewer
    // with a read in flight, so those entries are empty or the leaving head.
    wire any_read = |read_active;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_return
            localparam [2:0] SLOT = i;
            wire [2:0] offset = SLOT - return_tail;
            wire [3:0] select;
            wire entry_clk;
            reg [12:0] entry_ptr;

            assign select[0] = push[0] & (slot0 == SLOT);
            assign select[1] = push[1] & (slot1 == SLOT);
            assign select[2] = push[2] & (slot2 == SLOT);
            assign select[3] = push[3] & (slot3 == SLOT);

            mce_clock_gate u_gate (
                .clk(clk),
                .enable(any_read & (offset < 3'd4)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_ptr <= ({13{select[0]}} & free_ptrs[12:0]) | ({13{select[1]}} & free_ptrs[25:13]) | ({13{select[2]}} & free_ptrs[38:26]) | ({13{select[3]}} & free_ptrs[51:39]);
            end

            assign return_entries[13*i +: 13] = entry_ptr;
        end
    endgenerate

    // Load the release register
    reg ret_valid_q;
    reg [12:0] ret_ptr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ret_valid_q <= 1'b0;
            ret_ptr_q <= 13'd0;
        end else begin
            ret_valid_q <= ~queue_empty | (|free_valid);
            ret_ptr_q <= queue_empty ? bypass_ptr : return_entries[13*return_head +: 13];
        end
    end

    assign ret_valid = ret_valid_q;
    assign ret_ptr = ret_ptr_q;
    assign ret_stop = (return_count > 4'd2);
    assign pending = ~queue_empty | ret_valid_q;

endmodule
