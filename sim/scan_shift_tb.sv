// Scan shift and capture on the netlist

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 32;
    localparam int MAX_BITS = 1024;
    localparam real HALF_PERIOD = 5.0;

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
    reg desc_ready = 1'b0;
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
    reg trst_n = 1'b0;
    wire tdo;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg [31:0] scan_in = '0;
    wire [31:0] scan_out;

    sculpin_mce dut (.*);

    // Chain map
    int length [CHAINS];
    bit inverts [CHAINS][MAX_BITS];
    bit parity [CHAINS];
    int place_of [string];
    int max_length;

    // Shift data
    bit pattern [CHAINS][];
    logic unloaded [CHAINS][MAX_BITS];
    int errors;

    // Strip the register suffix that synthesis appends ("name$_DFF_P_")
    function automatic string register_name(string full_name);
        for (int i = 0; i < full_name.len(); i++) begin
            if (full_name[i] == "$") begin
                return full_name.substr(0, i - 1);
            end
        end
        return full_name;
    endfunction

    task automatic read_chain_map(string path);
        int file;
        string line;
        int chain;
        string position;
        string instance_name;
        string cell_name;
        string clock;
        int inverting;
        int rows;

        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open the chain map %s", path);
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %s %s %s %s %d", chain, position, instance_name, cell_name, clock, inverting) != 6) begin
                $fatal(1, "scan: unreadable chain map line: %s", line);
            end
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "scan: chain %0d is outside 0 to %0d", chain, CHAINS - 1);
            end
            rows++;

            // A lockup latch passes its data through uninverted
            if (position == "-") begin
                if (inverting != 0) begin
                    $fatal(1, "scan: lockup %s is marked inverting", instance_name);
                end
                continue;
            end
            if (position.atoi() != length[chain]) begin
                $fatal(1, "scan: chain %0d lists bit %s where bit %0d was due", chain, position, length[chain]);
            end
            inverts[chain][length[chain]] = inverting[0];
            place_of[register_name(instance_name)] = chain * MAX_BITS + length[chain];
            length[chain]++;
        end
        $fclose(file);

        foreach (length[n]) begin
            parity[n] = 1'b0;
            for (int i = 0; i < length[n]; i++) begin
                parity[n] ^= inverts[n][i];
            end
            if (length[n] == 0 || length[n] >= MAX_BITS) begin
                $fatal(1, "scan: chain %0d has %0d flops in the map", n, length[n]);
            end
            max_length = (length[n] > max_length) ? length[n] : max_length;
        end
        $display("scan: %0d rows read from %s, longest chain %0d flops", rows, path, max_length);
    endtask

    // Give both scanned clocks one edge, as the tester does
    task automatic clock_edge;
        #(HALF_PERIOD - 3.0);
        clk = 1'b1;
        reg_clk = 1'b1;
        #HALF_PERIOD;
        clk = 1'b0;
        reg_clk = 1'b0;
        #2.0;
    endtask

    task automatic randomize_inputs;
        lane_valid = $urandom;
        lane_ptr = {$urandom, $urandom};
        lane_port = $urandom;
        lane_cell = $urandom;
        lane_last = $urandom;
        lane_mirror = $urandom;
        lane_session = $urandom;
        slot_valid = $urandom;
        enq_valid = $urandom;
        enq_ptr = {$urandom, $urandom};
        enq_refs = $urandom;
    endtask

    // Predict what flop i holds after the load, from the pattern and the
    // inversions in front of it
    function automatic bit loaded_value(int chain, int i, int edges);
        bit value = pattern[chain][edges - 1 - i];
        for (int m = 0; m < i; m++) begin
            value ^= inverts[chain][m];
        end
        return value;
    endfunction

    // Recover what flop i captured from the unloaded bits
    function automatic logic captured_value(int chain, int i);
        logic value = unloaded[chain][length[chain] - 1 - i];
        for (int m = i; m < length[chain]; m++) begin
            value ^= inverts[chain][m];
        end
        return value;
    endfunction

    int capture_checked;
    int capture_errors;

    task automatic expect_capture(string name, logic expected);
        int place;
        logic seen;

        if (!place_of.exists(name)) begin
            $error("scan: %s is in no chain", name);
            capture_errors++;
            return;
        end
        place = place_of[name];
        seen = captured_value(place / MAX_BITS, place % MAX_BITS);
        capture_checked++;
        if (seen !== expected) begin
            capture_errors++;
            if (capture_errors <= 10) begin
                $error("scan: %s captured %b, expected %b (chain %0d bit %0d)", name, seen, expected,
                       place / MAX_BITS, place % MAX_BITS);
            end
        end
    endtask

    // Pulse the clocks with scan_en low, unload, and compare the flops
    // whose next value the inputs alone decide
    task automatic capture_round(input int pulses, input logic [51:0] bank_enq_ptr, input logic [15:0] bank_enq_refs);
        int checked_before = capture_checked;
        int errors_before = capture_errors;

        // Hold reg_rst_n low, so that the reg_clk synchronizer captures a
        // value of its own beside the core's
        reg_rst_n = 1'b0;
        scan_en = 1'b0;
        $display("scan: capture with %0d pulse%s and scan_en 0", pulses, pulses > 1 ? "s" : "");
        repeat (pulses) begin
            clock_edge();
        end
        scan_en = 1'b1;
        reg_rst_n = 1'b1;
        $display("scan: unload %0d cycles", max_length);
        for (int k = 0; k < max_length; k++) begin
            #1.0;
            foreach (length[n]) begin
                unloaded[n][k] = scan_out[n];
            end
            clock_edge();
        end

        // Check the pin registers
        for (int n = 0; n < 4; n++) begin
            expect_capture($sformatf("g_lane[%0d].u_lane.pin_valid_q", n), lane_valid[n]);
            for (int k = 0; k < 15; k++) begin
                expect_capture($sformatf("g_lane[%0d].u_lane.pin_ptr[%0d]", n, k), lane_ptr[15 * n + k]);
            end
            for (int k = 0; k < 3; k++) begin
                expect_capture($sformatf("g_lane[%0d].u_lane.pin_port[%0d]", n, k), lane_port[3 * n + k]);
            end
            for (int k = 0; k < 8; k++) begin
                expect_capture($sformatf("g_lane[%0d].u_lane.pin_cell[%0d]", n, k), lane_cell[8 * n + k]);
            end
            expect_capture($sformatf("g_lane[%0d].u_lane.pin_last", n), lane_last[n]);
            expect_capture($sformatf("g_lane[%0d].u_lane.pin_mirror", n), lane_mirror[n]);
            for (int k = 0; k < 6; k++) begin
                expect_capture($sformatf("g_lane[%0d].u_lane.pin_session[%0d]", n, k), lane_session[6 * n + k]);
            end
            expect_capture($sformatf("u_xbar.slot_pin[%0d]", n), slot_valid[n]);
            expect_capture($sformatf("u_xbar.bank_enq_valid[%0d]", n), enq_valid[n]);
        end
        for (int k = 0; k < 52; k++) begin
            expect_capture($sformatf("u_xbar.bank_enq_ptr[%0d]", k), enq_ptr[k]);
        end
        for (int k = 0; k < 16; k++) begin
            expect_capture($sformatf("u_xbar.bank_enq_refs[%0d]", k), enq_refs[k]);
        end

        // Check both reset synchronizers
        expect_capture("u_core_reset.first_stage", 1'b1);
        expect_capture("u_reg_reset.first_stage", 1'b0);

        // Check the partition inputs across the boundary
        for (int b = 0; b < 4; b++) begin
            for (int k = 0; k < 13; k++) begin
                expect_capture($sformatf("u_bank%0d/u_req_in.enq_ptr_q[%0d]", b, k), bank_enq_ptr[13 * b + k]);
            end
            for (int k = 0; k < 4; k++) begin
                expect_capture($sformatf("u_bank%0d/u_req_in.enq_refs_q[%0d]", b, k), bank_enq_refs[4 * b + k]);
            end
        end
        $display("scan: capture checked on %0d flops, %0d wrong", capture_checked - checked_before,
                 capture_errors - errors_before);
    endtask

    initial begin
        string path;
        int edges;
        int early;
        int mismatches [CHAINS];
        int observed [CHAINS];
        bit [31:0] state;
        logic [51:0] loaded_enq_ptr;
        logic [15:0] loaded_enq_refs;
        int place;
        int min_length;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: give the chain map as +chains=FILE");
        end
        read_chain_map(path);

        // Draw one pattern a chain
        edges = 2 * max_length;
        foreach (pattern[n]) begin
            state = 32'h2545_F491 ^ (n * 32'h9E37_79B9);
            pattern[n] = new[edges];
            for (int e = 0; e < edges; e++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[n][e] = state[0];
            end
        end

        // Shift the pattern through every chain from an unknown start
        $display("scan: shift %0d cycles with test_mode 1 and scan_en 1", edges);
        randomize_inputs();
        for (int e = 0; e < edges; e++) begin
            foreach (pattern[n]) begin
                scan_in[n] = pattern[n][e];
            end
            #1.0;
            foreach (length[n]) begin
                if (e < length[n]) begin
                    if (!$isunknown(scan_out[n])) begin
                        early++;
                        if (early <= 10) begin
                            $error("scan: chain %0d gives a known bit after %0d of %0d shifts", n, e, length[n]);
                        end
                    end
                end else begin
                    observed[n]++;
                    if (scan_out[n] !== (pattern[n][e - length[n]] ^ parity[n])) begin
                        mismatches[n]++;
                        if (mismatches[n] <= 3) begin
                            $error("scan: chain %0d gives %b after %0d shifts, expected %b", n, scan_out[n], e,
                                   pattern[n][e - length[n]] ^ parity[n]);
                        end
                    end
                end
            end
            if (e % 100 == 99) begin
                $display("scan: %0d of %0d shifts", e + 1, edges);
            end
            clock_edge();
        end

        // Report every chain
        min_length = max_length;
        foreach (length[n]) begin
            min_length = (length[n] < min_length) ? length[n] : min_length;
            $display("scan: chain %2d  %4d flops  %s  %4d bits compared  %0d mismatches", n, length[n],
                     parity[n] ? "inverting    " : "non-inverting", observed[n], mismatches[n]);
            errors += mismatches[n];
        end
        errors += early;

        // Capture once from the loaded pattern, where the partitions take
        // what the top held, then twice, where they take the inputs
        for (int b = 0; b < 4; b++) begin
            for (int k = 0; k < 13; k++) begin
                place = place_of[$sformatf("u_xbar.bank_enq_ptr[%0d]", 13 * b + k)];
                loaded_enq_ptr[13 * b + k] = loaded_value(place / MAX_BITS, place % MAX_BITS, edges);
            end
            for (int k = 0; k < 4; k++) begin
                place = place_of[$sformatf("u_xbar.bank_enq_refs[%0d]", 4 * b + k)];
                loaded_enq_refs[4 * b + k] = loaded_value(place / MAX_BITS, place % MAX_BITS, edges);
            end
        end
        randomize_inputs();
        capture_round(1, loaded_enq_ptr, loaded_enq_refs);
        randomize_inputs();
        capture_round(2, enq_ptr, enq_refs);
        errors += capture_errors;

        if (errors == 0) begin
            $display("scan: PASS, %0d chains of %0d to %0d flops", CHAINS, min_length, max_length);
        end else begin
            $error("scan: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
