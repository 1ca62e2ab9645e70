// Four-state reset on the netlist

`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_HALF = 0.5555;
    localparam real REG_CLK_HALF = 2.0;
    localparam int RESET_CYCLES = 40;
    localparam int ACT_CYCLES = 8;
    localparam int REG_ACT_CYCLES = 4;

    // Design ports
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg [3:0] lane_valid = '0;
    reg [59:0] lane_ptr = '0;
    reg [11:0] lane_port = '0;
    reg [31:0] lane_cell = '0;
    reg [3:0] lane_last = '0;
    reg [3:0] lane_mirror = '0;
    reg [23:0] lane_session = '0;
    wire lane_hold;
    reg [3:0] slot_valid = '0;
    reg [3:0] enq_valid = '0;
    reg [51:0] enq_ptr = '0;
    reg [15:0] enq_refs = '0;
    wire enq_hold;
    wire [3:0] copy_valid;
    wire [51:0] copy_ptr;
    wire [47:0] copy_num;
    wire [31:0] copy_cell;
    wire [3:0] ret_valid;
    wire [51:0] ret_ptr;
    wire [1:0] desc_valid;
    wire [63:0] desc_data;
    reg desc_ready = 1'b1;
    reg reg_clk = 1'b0;
    reg reg_rst_n = 1'b1;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [15:0] reg_addr = '0;
    reg [31:0] reg_wdata = '0;
    wire reg_ack;
    wire reg_err;
    wire [31:0] reg_rdata;
    reg tck = 1'b0;
    reg tms = 1'b1;
    reg tdi = 1'b0;
    reg trst_n = 1'b1;
    wire tdo;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [31:0] scan_in = '0;
    wire [31:0] scan_out;

    sculpin_mce dut (.*);

    `include "tap_tasks.svh"

    always #CLK_HALF clk = ~clk;
    always #REG_CLK_HALF reg_clk = ~reg_clk;

    int clk_cycles;
    always @(posedge clk) clk_cycles++;

    // Watch the control outputs once each domain's reset has acted
    bit core_armed;
    bit reg_armed;
    bit tap_armed;
    int unknown_count [string];
    int first_known = -1;

    function automatic void note_unknown(string name, logic [3:0] value);
        if ($isunknown(value)) begin
            if (!unknown_count.exists(name)) begin
                $error("reset: %s is %b at clk cycle %0d", name, value, clk_cycles);
                unknown_count[name] = 0;
            end
            unknown_count[name]++;
        end
    endfunction

    always @(negedge clk) begin
        if (first_known < 0 && !rst_n
            && !$isunknown({lane_hold, enq_hold, copy_valid, ret_valid, desc_valid})) begin
            first_known = clk_cycles;
        end
        if (core_armed) begin
            note_unknown("lane_hold", lane_hold);
            note_unknown("enq_hold", enq_hold);
            note_unknown("copy_valid", copy_valid);
            note_unknown("ret_valid", ret_valid);
            note_unknown("desc_valid", desc_valid);
        end
        if (reg_armed) begin
            note_unknown("reg_ack", reg_ack);
            note_unknown("reg_err", reg_err);
        end
        if (tap_armed) begin
            note_unknown("tdo", tdo);
        end
    end

    // Read one register through the four-phase port, sampling between edges
    task automatic register_read(input bit [15:0] address, output logic [31:0] data, output logic error);
        @(negedge reg_clk);
        reg_addr = address;
        reg_write = 1'b0;
        reg_req = 1'b1;
        fork
            begin
                do @(negedge reg_clk); while (reg_ack !== 1'b1);
            end
            begin
                repeat (200) @(posedge reg_clk);
                $fatal(1, "reset: no reg_ack for address %04h", address);
            end
        join_any
        disable fork;
        data = reg_rdata;
        error = reg_err;
        reg_req = 1'b0;
        @(negedge reg_clk);
    endtask

    initial begin
        int reset_start;
        int release_cycle;
        int sent_cycle;
        int errors;
        logic [31:0] data;
        logic error;
        bit [12:0] pointer;
        logic [31:0] expected_id;
        logic [31:0] expected_idcode;
        string identity_source;

        // Take the expected identity from the RTL of the netlist under test
        if (!$value$plusargs("expect_id=%h", expected_id) || !$value$plusargs("expect_idcode=%h", expected_idcode)
            || !$value$plusargs("identity_source=%s", identity_source)) begin
            $fatal(1, "reset: +expect_id, +expect_idcode and +identity_source must be given");
        end
        $display("reset: expecting ID %08h and IDCODE %08h, the constants in %s", expected_id, expected_idcode,
                 identity_source);

        // Assert every reset from an unknown start
        #1.0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        trst_n = 1'b0;
        reset_start = clk_cycles;
        $display("reset: all three resets asserted");
        #0.1;
        tap_armed = 1'b1;
        fork
            begin
                repeat (2) @(posedge clk);
                @(negedge clk);
                if (lane_hold !== 1'b1 || enq_hold !== 1'b1) begin
                    $error("reset: holds are %b %b two cycles into reset, expected both high", lane_hold, enq_hold);
                    errors++;
                end
                repeat (ACT_CYCLES - 2) @(posedge clk);
                core_armed = 1'b1;
            end
            begin
                repeat (REG_ACT_CYCLES) @(posedge reg_clk);
                reg_armed = 1'b1;
            end
        join
        if (first_known < 0) begin
            $error("reset: core outputs still unknown after %0d clk cycles of reset", ACT_CYCLES);
            errors++;
        end else begin
            $display("reset: core outputs known after %0d clk cycles of reset", first_known - reset_start);
        end
        if (lane_hold !== 1'b1 || enq_hold !== 1'b1) begin
            $error("reset: holds are %b %b in reset, expected both high", lane_hold, enq_hold);
            errors++;
        end

        // Release the resets one by one
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = clk_cycles;
        trst_n = 1'b1;
        $display("reset: released at clk cycle %0d", release_cycle);

        // Wait for the counter clear
        fork
            wait (lane_hold === 1'b0 && enq_hold === 1'b0);
            begin
                repeat (2000) @(posedge clk);
                $fatal(1, "reset: holds still high 2000 cycles after reset");
            end
        join_any
        disable fork;
        $display("reset: holds fell %0d clk cycles after rst_n rose", clk_cycles - release_cycle);

        // Read the identity through the register port
        register_read(16'h0000, data, error);
        $display("reset: ID reads %08h, reg_err %b", data, error);
        if (data !== expected_id || error !== 1'b0) begin
            $error("reset: ID read gave %08h with reg_err %b, expected %08h", data, error, expected_id);
            errors++;
        end
        register_read(16'h0001, data, error);
        $display("reset: STATUS reads %08h, reg_err %b", data, error);
        if (data[0] !== 1'b1 || error !== 1'b0) begin
            $error("reset: STATUS shows the core not ready (%08h)", data);
            errors++;
        end

        // Read the IDCODE through the TAP
        tap_reset();
        tap_data(32, 32'd0, data);
        $display("reset: IDCODE reads %08h", data);
        if (data !== expected_idcode) begin
            $error("reset: IDCODE gave %08h, expected %08h", data, expected_idcode);
            errors++;
        end

        // Enqueue one cell of bank 1, dequeue it and wait for its pointer
        pointer = 13'h0A5C;
        @(negedge clk);
        enq_valid[1] = 1'b1;
        enq_ptr[13 +: 13] = pointer;
        enq_refs[4 +: 4] = 4'd1;
        @(negedge clk);
        enq_valid = '0;
        repeat (2) @(negedge clk);
        lane_valid[0] = 1'b1;
        lane_ptr[0 +: 15] = {2'd1, pointer};
        lane_cell[0 +: 8] = 8'd0;
        lane_last[0] = 1'b1;
        sent_cycle = clk_cycles;
        @(negedge clk);
        lane_valid = '0;
        fork
            begin
                do @(negedge clk); while (ret_valid[1] !== 1'b1);
                $display("reset: pointer %04h returned %0d cycles after its lane cell", ret_ptr[13 +: 13],
                         clk_cycles - sent_cycle);
                if (ret_ptr[13 +: 13] !== pointer) begin
                    $error("reset: returned pointer %04h, expected %04h", ret_ptr[13 +: 13], pointer);
                    errors++;
                end
            end
            begin
                repeat (50) @(negedge clk);
                $error("reset: pointer %04h never returned", pointer);
                errors++;
            end
        join_any
        disable fork;
        repeat (100) @(negedge clk);

        foreach (unknown_count[name]) begin
            $display("reset: %s unknown in %0d samples", name, unknown_count[name]);
            errors++;
        end
        if (errors == 0) begin
            $display("reset: PASS, no control output unknown after reset acted, %0d clk cycles checked",
                     clk_cycles - reset_start - ACT_CYCLES);
        end else begin
            $error("reset: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
