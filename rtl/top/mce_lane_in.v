// Lane front end

module mce_lane_in (
    input clk,
    input rst_n,
    input scan_en,
    input lane_valid,
    input [14:0] lane_ptr,
    input [2:0] lane_port,
    input [7:0] lane_cell,
    input lane_last,
    input lane_mirror,
    input [5:0] lane_session,
    input served,
    output pin_valid,
    output [1:0] pin_bank,
    output lookup,
    output [5:0] lookup_session,
    output reg valid,
    output reg [1:0] bank,
    output reg [12:0] ptr,
    output reg [2:0] port,
    output reg [7:0] index,
    output reg last,
    output reg first,
    output reg mirror
);

    reg pin_valid_q;
    reg [14:0] pin_ptr;
    reg [2:0] pin_port;
    reg [7:0] pin_cell;
    reg pin_last;
    reg pin_mirror;
    reg [5:0] pin_session;
    wire pin_first;
    wire stage_clk;

    // Pin registers
    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid_q <= 1'b0;
        end else begin
            pin_valid_q <= lane_valid;
        end
    end

    always @(posedge clk) begin
        pin_ptr <= lane_ptr;
        pin_port <= lane_port;
        pin_cell <= lane_cell;
        pin_last <= lane_last;
        pin_mirror <= lane_mirror;
        pin_session <= lane_session;
    end

    // Decode the first cell and start the lookup
    assign pin_first = pin_cell == 8'd0;
    assign pin_valid = pin_valid_q;
    assign pin_bank = pin_ptr[14:13];
    assign lookup = pin_valid_q & pin_first & pin_mirror;
    assign lookup_session = pin_session;

    // Decision stage
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= pin_valid_q & served;
        end
    end

    mce_clock_gate u_stage_gate (
        .clk(clk),
        .enable(pin_valid_q),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        bank <= pin_ptr[14:13];
        ptr <= pin_ptr[12:0];
        port <= pin_port;
        index <= pin_cell;
        last <= pin_last;
        first <= pin_first;
        mirror <= pin_mirror;
    end

endmodule
