// Bank crossbar and port registers

module mce_xbar (
    input clk,
    input rst_n,
    input scan_en,
    input mbist_hold,

    // Lane pin registers
    input [3:0] pin_valid,
    input [7:0] pin_bank,
    output [3:0] served,

    // Decided lanes
    input [3:0] lane_valid,
    input [7:0] lane_bank,
    input [51:0] lane_ptr,
    input [31:0] lane_cell,
    input [3:0] lane_copy,
    input [47:0] lane_num,

    // Slot and enqueue pins
    input [3:0] slot_valid,
    input [3:0] enq_valid,
    input [51:0] enq_ptr,
    input [15:0] enq_refs,

    // Bank inputs
    output [3:0] req_valid,
    output [51:0] req_ptr,
    output [3:0] req_copy,
    output [47:0] req_num,
    output [31:0] req_cell,
    output [3:0] bank_slot_valid,
    output reg [3:0] bank_enq_valid,
    output reg [51:0] bank_enq_ptr,
    output reg [15:0] bank_enq_refs,

    // Bank outputs
    input [3:0] bank_copy_valid,
    input [51:0] bank_copy_ptr,
    input [47:0] bank_copy_num,
    input [31:0] bank_copy_cell,
    input [3:0] bank_ret_valid,
    input [51:0] bank_ret_ptr,

    // Copy read and return pins
    output reg [3:0] copy_valid,
    output reg [51:0] copy_ptr,
    output reg [47:0] copy_num,
    output reg [31:0] copy_cell,
    output reg [3:0] ret_valid,
    output reg [51:0] ret_ptr,

    output reg [2:0] count_errors
);

    genvar n;
    integer i;

    reg [3:0] slot_pin;
    reg [3:0] lane_in_bank;
    reg [3:0] served_flags;

    // Slot and enqueue pin registers
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_pin <= 4'd0;
            bank_enq_valid <= 4'd0;
        end else begin
            slot_pin <= slot_valid;
            bank_enq_valid <= enq_valid;
        end
    end

    always @(posedge clk) begin
        bank_enq_ptr <= enq_ptr;
        bank_enq_refs <= enq_refs;
    end

    // Serve the lowest lane of each bank
    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            lane_in_bank[i] = (pin_valid[0] && pin_bank[1:0] == i[1:0]) || (pin_valid[1] && pin_bank[3:2] == i[1:0])
                || (pin_valid[2] && pin_bank[5:4] == i[1:0]) || (pin_valid[3] && pin_bank[7:6] == i[1:0]);
        end
        served_flags[0] = 1'b1;
        served_flags[1] = !(pin_valid[0] && pin_bank[1:0] == pin_bank[3:2]);
        served_flags[2] = !(pin_valid[0] && pin_bank[1:0] == pin_bank[5:4]) && !(pin_valid[1] && pin_bank[3:2] == pin_bank[5:4]);
        served_flags[3] = !(pin_valid[0] && pin_bank[1:0] == pin_bank[7:6]) && !(pin_valid[1] && pin_bank[3:2] == pin_bank[7:6])
            && !(pin_valid[2] && pin_bank[5:4] == pin_bank[7:6]);
    end

    assign served = served_flags;

    // Decline a slot in a bank that has a lane cell, and every slot once MBIST is requested
    assign bank_slot_valid = slot_pin & ~lane_in_bank & {4{~mbist_hold}};

    // Count protocol errors
    wire [3:0] lane_errors = pin_valid & ~served_flags;
    wire [3:0] slot_errors = slot_pin & lane_in_bank;
    reg [3:0] enq_errors;
    reg [3:0] error_sum;

    always @* begin
        error_sum = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
            enq_errors[i] = bank_enq_valid[i] && bank_enq_refs[4*i +: 4] == 4'd0;
            error_sum = error_sum + {3'd0, lane_errors[i]} + {3'd0, slot_errors[i]} + {3'd0, enq_errors[i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_errors <= 3'd0;
        end else begin
            count_errors <= error_sum[3] ? 3'd7 : error_sum[2:0];
        end
    end

    // Request register of each bank
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_bank
            localparam [1:0] BANK = n;

            reg valid;
            reg [12:0] ptr;
            reg copy;
            reg [11:0] num;
            reg [7:0] index;
            wire [3:0] pick;
            wire data_clk;

            assign pick[0] = lane_valid[0] && lane_bank[1:0] == BANK;
            assign pick[1] = lane_valid[1] && lane_bank[3:2] == BANK;
            assign pick[2] = lane_valid[2] && lane_bank[5:4] == BANK;
            assign pick[3] = lane_valid[3] && lane_bank[7:6] == BANK;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= |pick;
                end
            end

            mce_clock_gate u_data_gate (
                .clk(clk),
                .enable(|pick),
                .test_enable(scan_en),
                .gated_clk(data_clk)
            );

            always @(posedge data_clk) begin
                ptr <= ({13{pick[0]}} & lane_ptr[12:0]) | ({13{pick[1]}} & lane_ptr[25:13])
                    | ({13{pick[2]}} & lane_ptr[38:26]) | ({13{pick[3]}} & lane_ptr[51:39]);
                copy <= |(pick & lane_copy);
                num <= ({12{pick[0]}} & lane_num[11:0]) | ({12{pick[1]}} & lane_num[23:12])
                    | ({12{pick[2]}} & lane_num[35:24]) | ({12{pick[3]}} & lane_num[47:36]);
                index <= ({8{pick[0]}} & lane_cell[7:0]) | ({8{pick[1]}} & lane_cell[15:8])
                    | ({8{pick[2]}} & lane_cell[23:16]) | ({8{pick[3]}} & lane_cell[31:24]);
            end

            assign req_valid[n] = valid;
            assign req_ptr[13*n +: 13] = ptr;
            assign req_copy[n] = copy;
            assign req_num[12*n +: 12] = num;
            assign req_cell[8*n +: 8] = index;
        end
    endgenerate

    // Copy read and return pin registers
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 4'd0;
            ret_valid <= 4'd0;
        end else begin
            copy_valid <= bank_copy_valid;
            ret_valid <= bank_ret_valid;
        end
    end

    always @(posedge clk) begin
        copy_ptr <= bank_copy_ptr;
        copy_num <= bank_copy_num;
        copy_cell <= bank_copy_cell;
        ret_ptr <= bank_ret_ptr;
    end

endmodule
