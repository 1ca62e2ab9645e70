// Descriptor store

module mce_desc (
    input clk,
    input rst_n,
    input scan_en,
    input flush,
    input [7:0] end_valid,
    input [255:0] end_desc,
    output [1:0] desc_written,
    input desc_ready,
    output reg [1:0] desc_valid,
    output reg [63:0] desc_data,
    input bist_start,
    output [1:0] bist_done,
    output [1:0] bist_fail
);

    genvar e;
    genvar m;
    integer i;

    // Staging queue
    wire [31:0] stage [0:7];
    reg [2:0] stage_head;
    reg [3:0] stage_count;
    reg [23:0] stage_place;
    reg [3:0] arrivals;

    // Store and prefetch
    reg [8:0] write_word;
    reg [8:0] read_word;
    reg [9:0] store_words;
    reg in_flight;
    reg read_macro;
    reg [1:0] near_valid;
    reg [63:0] near_data;
    reg [1:0] far_valid;
    reg [63:0] far_data;
    wire [127:0] store_data;

    // Place each ending descriptor behind the ones before it
    always @* begin
        arrivals = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            stage_place[3*i +: 3] = stage_head + stage_count[2:0] + arrivals[2:0];
            arrivals = arrivals + {3'd0, end_valid[i]};
        end
    end

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_stage
            localparam [2:0] ENTRY = e;

            reg [31:0] value;
            wire [7:0] hit;
            wire entry_clk;

            for (m = 0; m < 8; m = m + 1) begin : g_slot
                assign hit[m] = end_valid[m] && stage_place[3*m +: 3] == ENTRY;
            end

            mce_clock_gate u_entry_gate (
                .clk(clk),
                .enable(|hit),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= ({32{hit[0]}} & end_desc[31:0]) | ({32{hit[1]}} & end_desc[63:32])
                    | ({32{hit[2]}} & end_desc[95:64]) | ({32{hit[3]}} & end_desc[127:96])
                    | ({32{hit[4]}} & end_desc[159:128]) | ({32{hit[5]}} & end_desc[191:160])
                    | ({32{hit[6]}} & end_desc[223:192]) | ({32{hit[7]}} & end_desc[255:224]);
            end

            assign stage[e] = value;
        end
    endgenerate

    // Write one word a cycle, two descriptors when the queue has them
    wire pair = stage_count > 4'd1;
    wire writing = stage_count != 4'd0 && !store_words[9] && !flush;
    wire [2:0] second = stage_head + 3'd1;
    wire [63:0] word = {pair ? stage[second] : 32'd0, stage[stage_head]};
    wire [1:0] taken = writing ? (pair ? 2'd2 : 2'd1) : 2'd0;

    assign desc_written = taken;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            stage_head <= 3'd0;
            stage_count <= 4'd0;
        end else begin
            stage_head <= stage_head + {1'b0, taken};
            stage_count <= stage_count + arrivals - {2'd0, taken};
        end
    end

    // Read ahead without desc_ready, counting the output register as a third word of room
    wire out_full = desc_valid[0];
    wire near_full = near_valid[0];
    wire far_full = far_valid[0];
    wire [2:0] held = {2'd0, out_full} + {2'd0, near_full} + {2'd0, far_full} + {2'd0, in_flight};
    wire clash = writing && write_word[0] == read_word[0];
    wire reading = store_words != 10'd0 && !flush && !clash && held < 3'd3;
    wire [9:0] words_up = store_words + 10'd1;
    wire [9:0] words_down = store_words - 10'd1;
    wire [8:0] read_next = read_word + 9'd1;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_word <= 9'd0;
            read_word <= 9'd0;
            store_words <= 10'd0;
            in_flight <= 1'b0;
        end else begin
            write_word <= write_word + {8'd0, writing};
            if (reading) begin
                read_word <= read_next;
            end
            if (reading && !writing) begin
                store_words <= words_down;
            end else if (writing && !reading) begin
                store_words <= words_up;
            end
            in_flight <= reading;
        end
    end

    always @(posedge clk) begin
        read_macro <= read_word[0];
    end

    // Landing word, upper half empty at zero cells
    wire [63:0] landed = read_macro ? store_data[127:64] : store_data[63:0];
    wire [1:0] landed_valid = {landed[43:36] != 8'd0, 1'b1};

    // Output register, loaded by desc_ready
    wire out_load = desc_ready | ~out_full;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            desc_valid <= 2'd0;
        end else if (out_load) begin
            desc_valid <= near_full ? near_valid : (in_flight ? landed_valid : 2'd0);
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            desc_data <= near_full ? near_data : landed;
        end
    end

    // Prefetch, near entry first
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            near_valid <= 2'd0;
            far_valid <= 2'd0;
        end else if (out_load && near_full) begin
            near_valid <= far_full ? far_valid : (in_flight ? landed_valid : 2'd0);
            far_valid <= far_full && in_flight ? landed_valid : 2'd0;
        end else if (in_flight && !out_load) begin
            if (near_full) begin
                far_valid <= landed_valid;
            end else begin
                near_valid <= landed_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (out_load && near_full) begin
            near_data <= far_full ? far_data : landed;
            far_data <= landed;
        end else if (in_flight && !out_load) begin
            if (near_full) begin
                far_data <= landed;
            end else begin
                near_data <= landed;
            end
        end
    end

    // Store macros, alternating by word
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_macro
            wire write_here = writing && write_word[0] == m;
            wire read_here = reading && read_word[0] == m;
            wire [7:0] addr = write_here ? write_word[8:1] : read_word[8:1];

            mce_sram_desc u_store (
                .clk(clk),
                .rst_n(rst_n),
                .bist_start(bist_start),
                .bist_done(bist_done[m]),
                .bist_fail(bist_fail[m]),
                .rd_en(read_here),
                .wr_en(write_here),
                .addr(addr),
                .wr_data(word),
                .rd_data(store_data[64*m +: 64])
            );
        end
    endgenerate

endmodule
