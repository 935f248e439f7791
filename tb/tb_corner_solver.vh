// Solver corner cases

    localparam [31:0] CTRL_FACTORIZE   = 32'h8;
    localparam        BIT_FACTOR_VALID = 7;
    localparam        BIT_REFACTORING  = 9;
    localparam        CORNER_CASES     = 5;
    localparam        CORNER_ENTRIES   = 256;

    localparam [23:0] CORNER_NUM_SLOTS = SOLVER_BASE + 24'h010;
    localparam [23:0] CORNER_ENTRY_REG = SOLVER_BASE + 24'h080;

    reg [1023:0] corner_root;
    reg [8*40-1:0] corner_case_name;
    integer      corner_errors_before;

    // store addresses of lane l, entry e
    function [23:0] structure_low(input integer lane, input integer entry);
        structure_low = STORE_BASE + lane * 24'h1_0000 + entry * 8;
    endfunction

    function [23:0] plane_a_word(input integer lane, input integer entry);
        plane_a_word = STORE_BASE + lane * 24'h1_0000 + 24'h4000 + entry * 4;
    endfunction

    function [23:0] plane_b_word(input integer lane, input integer entry);
        plane_b_word = STORE_BASE + lane * 24'h1_0000 + 24'h6000 + entry * 4;
    endfunction

    task corner_check(input ok, input [8*96-1:0] message);
        begin
            checks = checks + 1;
            if (!ok) begin
                errors = errors + 1;
                $display("[tb] FAIL %0s: %0s", fault_case, message);
            end
        end
    endtask

    task corner_begin(input [8*32-1:0] name);
        begin
            fault_case = name;
            corner_errors_before = errors;
            $display("[tb] %0t corner case %0s", $time, name);
        end
    endtask

    task corner_end;
        begin
            if (errors != corner_errors_before) begin
                corner_failed = corner_failed + 1;
                $display("[tb] %0t corner case %0s FAILED with %0d errors", $time, fault_case,
                         errors - corner_errors_before);
            end else
                $display("[tb] %0t corner case %0s passed", $time, fault_case);
        end
    endtask

    // Compare one iteration of expect.hex, naming the run that gave it.
    task corner_compare(input integer iteration, input [8*96-1:0] run);
        integer errors_first;
        begin
            errors_first = errors;
            compare_iteration(iteration);
            if (errors != errors_first)
                $display("[tb] FAIL %0s: %0s differs from the model", fault_case, run);
        end
    endtask

    // Reset the core domain alone, so that each case starts from the state
    // after a reset. Memories keep their contents.
    task corner_reset;
        reg [31:0] value;
        begin
            @(negedge `DUT_CORE_CLK);
            force `DUT_CORE_RESET = 1'b0;
            usb_cycles(60);
            @(negedge `DUT_CORE_CLK);
            release `DUT_CORE_RESET;
            usb_cycles(200);
            get_word(SYS_BASE, value, ST_OK);
            corner_check(value == 32'h54524E31, "ID does not read back after the core reset");
        end
    endtask

    // Read the load and expect files of one case below the corner root.
    task corner_open(input [8*40-1:0] name);
        begin
            corner_case_name = name;
            $sformat(case_dir, "%0s/%0s", corner_root, name);
            read_case_files;
        end
    endtask

    task corner_step(output [31:0] value);
        begin
            step_once(value);
            $display("[tb] %0t %0s: STEP on %0s, STATUS %08x", $time, fault_case, corner_case_name, value);
        end
    endtask

    // Send the writes of load.hex that a filter keeps, in frames as load_case
    // does. One server process sends them, to keep a single copy of the
    // frame code in the build.
    localparam LOAD_SLICES   = 1;
    localparam LOAD_SCHEDULE = 2;

    reg     corner_load_pending;
    integer corner_load_filter;

    initial corner_load_pending = 1'b0;

    // Keep the slice words alone, or everything else: the structure, the
    // planes and the registers.
    function keep_write(input [23:0] address, input integer filter);
        begin
            if (filter == LOAD_SLICES)
                keep_write = address[23:20] == 4'h2;
            else
                keep_write = address[23:20] != 4'h2;
        end
    endfunction

    always begin : corner_loader
        integer    k;
        integer    length;
        integer    frames;
        reg [23:0] start;

        wait (corner_load_pending);
        outstanding = 0;
        frames = 0;
        k = 0;
        while (k < load_mem[0]) begin
            start = load_mem[1 + 2 * k];
            length = 0;
            while (k < load_mem[0] && length < 256 && load_mem[1 + 2 * k] == start + 4 * length
                   && keep_write(start, corner_load_filter)) begin
                frame_words[length] = load_mem[2 + 2 * k];
                length = length + 1;
                k = k + 1;
            end
            if (length == 0)
                k = k + 1;
            else begin
                send_write(start, length);
                frames = frames + 1;
                outstanding = outstanding + 1;
                collect_write_responses(WINDOW);
            end
        end
        collect_write_responses(0);
        $display("[tb] %0t %0s: %0d frames of %0s sent", $time, fault_case, frames,
                 corner_load_filter == LOAD_SLICES ? "slice words" : "schedule writes");
        corner_load_pending = 1'b0;
    end

    task corner_load(input integer filter);
        begin
            corner_load_filter = filter;
            corner_load_pending = 1'b1;
            wait (!corner_load_pending);
        end
    endtask

    // ------------------------------------------------------------------
    // Structure words as load.hex writes them

    integer filler_lane [0:1];
    integer filler_entry [0:1];
    integer fillers_found;

    // Find up to two fillers (row equal to col) in the loaded schedule.
    task find_fillers;
        integer    lane;
        integer    entry;
        integer    count;
        reg [31:0] word;
        begin
            fillers_found = 0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                count = loaded_value(CORNER_ENTRY_REG + 4 * lane);
                for (entry = 0; entry < count; entry = entry + 1) begin
                    word = loaded_value(structure_low(lane, entry));
                    if (word[19:10] == word[9:0] && fillers_found < 2) begin
                        filler_lane[fillers_found]  = lane;
                        filler_entry[fillers_found] = entry;
                        fillers_found = fillers_found + 1;
                    end
                end
            end
            $display("[tb] %0s: %0d fillers used, the first at lane %0d entry %0d", fault_case,
                     fillers_found, filler_lane[0], filler_entry[0]);
        end
    endtask

    // ------------------------------------------------------------------
    // A schedule loaded after a run is run as loaded

    task corner_new_schedule;
        reg [31:0] status_value;
        reg [31:0] readback;
        integer    lane;
        begin
            corner_begin("corner_new_schedule");
            corner_reset;

            // schedule A from reset
            corner_open("corner_n3m2h4");
            reload_case;
            corner_step(status_value);
            corner_check(status_value[5:1] == 5'd0, "fault or abort bits after the STEP on schedule A");
            corner_compare(0, "STEP on schedule A");

            // The same problem with the lane streams moved, which leaves the
            // slots, labels and slice programs as they were. The slices keep
            // the vectors of the run, so the next STEP is the model's second
            // iteration.
            corner_open("corner_relane_n3m2h4");
            corner_load(LOAD_SCHEDULE);
            for (lane = 0; lane < 8; lane = lane + 1) begin
                get_word(CORNER_ENTRY_REG + 4 * lane, readback, ST_OK);
                corner_check(readback == loaded_value(CORNER_ENTRY_REG + 4 * lane),
                             "LANE_ENTRIES of schedule B does not read back");
                get_word(structure_low(lane, 0), readback, ST_OK);
                corner_check(readback == loaded_value(structure_low(lane, 0)),
                             "entry 0 of schedule B does not read back");
            end
            corner_step(status_value);
            corner_check(status_value[5:1] == 5'd0, "fault or abort bits after the STEP on schedule B");
            corner_compare(1, "STEP on schedule B after a run on schedule A");
            corner_end;
        end
    endtask

    // ------------------------------------------------------------------
    // A filler touches no port, so its L word is never checked

    task corner_filler_word;
        reg [31:0] status_value;
        reg [31:0] corrected;
        reg [31:0] doubles;
        reg [23:0] address;
        begin
            corner_begin("corner_filler_word");
            corner_reset;
            corner_open("corner_n3m2h4");
            reload_case;
            find_fillers;
            corner_check(fillers_found > 0, "the schedule has no filler");

            // double error in the filler's word of L plane A, the active one
            if (fillers_found > 0) begin
                address = plane_a_word(filler_lane[0], filler_entry[0]);
                inject_write(KIND_PLANE, address, loaded_value(address), {1'b1, 6'd20, 1'b0, 1'b1, 6'd5});
                clear_ecc_counters;
                corner_step(status_value);
                get_word(ECC_CORRECTED_REG, corrected, ST_OK);
                get_word(ECC_DOUBLE_REG, doubles, ST_OK);
                $display("[tb] %0s: ECC_CORRECTED %0d, ECC_DOUBLE %0d", fault_case, corrected, doubles);
                corner_check(!status_value[BIT_FACTOR_FAULT], "FACTOR_FAULT from a filler's L word");
                corner_check(!status_value[BIT_REFACTOR_REQ], "REFACTOR_REQ from a filler's L word");
                corner_check(corrected == 32'd0 && doubles == 32'd0, "ECC event counted for a filler");
                corner_compare(0, "STEP with a double error in a filler's L word");
            end
            corner_end;
        end
    endtask

    // The engine writes L only at entries, so the filler words of the spare
    // plane keep what the memory held. The FPGA block RAM starts at zero,
    // which is a valid codeword, so the case plants the words that a silicon
    // SRAM can hold at power-up: a double and a single error.
    task corner_filler_engine;
        reg [31:0] status_value;
        reg [31:0] corrected;
        reg [31:0] doubles;
        reg [31:0] readback;
        integer    polls;
        integer    count;
        begin
            corner_begin("corner_filler_engine");
            corner_reset;
            corner_open("corner_n3m2h4");
            $sformat(file_name, "%0s/%0s/engine.hex", corner_root, corner_case_name);
            read_hex(file_name, LOAD_WORDS, 0, count);
            corner_check(count == 1 + 2 * load_mem[0], "engine.hex does not hold its writes");
            reload_case;
            find_fillers;
            corner_check(fillers_found > 0, "the schedule has no filler");

            // power-up words in L plane B at the fillers
            inject_write(KIND_PLANE, plane_b_word(filler_lane[0], filler_entry[0]), 32'h5A3C_0F96,
                         {1'b1, 6'd30, 1'b0, 1'b1, 6'd7});
            if (fillers_found > 1)
                inject_write(KIND_PLANE, plane_b_word(filler_lane[1], filler_entry[1]), 32'h0000_0000,
                             {8'd0, 1'b1, 6'd11});
            clear_ecc_counters;

            // factorize into plane B and D^-1 copy 1
            read_status(status_value);
            corner_check(!status_value[BIT_FACTOR_VALID], "FACTOR_VALID set before FACTORIZE");
            put_word(CTRL, CTRL_FACTORIZE, ST_OK);
            polls = 0;
            read_status(status_value);
            while (!status_value[BIT_FACTOR_VALID] && polls < 50000) begin
                polls = polls + 1;
                read_status(status_value);
            end
            $display("[tb] %0t %0s: STATUS %08x after FACTORIZE and %0d polls", $time, fault_case,
                     status_value, polls);
            corner_check(status_value[BIT_FACTOR_VALID], "time-out waiting for FACTOR_VALID");
            get_word(CONFIG_REG, readback, ST_OK);
            corner_check(readback == 32'd3, "CONFIG does not name plane B and copy 1 after the swap");

            if (status_value[BIT_FACTOR_VALID]) begin
                corner_step(status_value);
                get_word(ECC_CORRECTED_REG, corrected, ST_OK);
                get_word(ECC_DOUBLE_REG, doubles, ST_OK);
                $display("[tb] %0s: ECC_CORRECTED %0d, ECC_DOUBLE %0d", fault_case, corrected, doubles);
                corner_check(!status_value[BIT_FACTOR_FAULT], "FACTOR_FAULT from a filler's L word");
                corner_check(!status_value[BIT_REFACTOR_REQ] && !status_value[BIT_REFACTORING],
                             "refactorization requested by a filler's L word");
                corner_check(corrected == 32'd0 && doubles == 32'd0, "ECC event counted for a filler");
                corner_compare(0, "STEP on the engine's factor");
            end
            corner_end;
        end
    endtask

    // ------------------------------------------------------------------
    // A stop at a phase boundary and the documented recovery

    // Lane requests to the crossbar in a cycle in which the lane's clock
    // runs while the sequencer is idle
    reg        corner_watch;
    integer    corner_late_requests;
    wire [7:0] corner_lane_ce = {dut.u_solver.slice[7].gce, dut.u_solver.slice[6].gce,
                                 dut.u_solver.slice[5].gce, dut.u_solver.slice[4].gce,
                                 dut.u_solver.slice[3].gce, dut.u_solver.slice[2].gce,
                                 dut.u_solver.slice[1].gce, dut.u_solver.slice[0].gce};
    wire [7:0] corner_lane_requests = dut.u_solver.op_rd_valid | dut.u_solver.row_rd_valid
                                    | dut.u_solver.wr_valid;
    initial begin
        corner_watch         = 1'b0;
        corner_late_requests = 0;
    end
    always @(posedge `DUT_CORE_CLK)
        if (corner_watch && !dut.u_solver.seq_busy && |(corner_lane_requests & corner_lane_ce))
            corner_late_requests = corner_late_requests + 1;

    reg [15:0] entry_slot [0:CORNER_ENTRIES-1];

    // Pick the structure entry whose gap, grown by 32 slots, pushes the most
    // later entries of its lane past the end of the stream.
    task pick_gap_entry(output integer best_lane, output integer best_entry, output integer best_pushed);
        integer    lane;
        integer    entry;
        integer    later;
        integer    count;
        integer    slots;
        integer    pushed;
        reg [31:0] word;
        begin
            slots = loaded_value(CORNER_NUM_SLOTS);
            best_lane = -1;
            best_entry = -1;
            best_pushed = 0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                count = loaded_value(CORNER_ENTRY_REG + 4 * lane);
                if (count > CORNER_ENTRIES)
                    count = 0;
                for (entry = 0; entry < count; entry = entry + 1) begin
                    word = loaded_value(structure_low(lane, entry));
                    entry_slot[entry] = (entry == 0 ? 16'd0 : entry_slot[entry - 1] + 16'd1) + word[26:21];
                end
                for (entry = 0; entry < count; entry = entry + 1) begin
                    word = loaded_value(structure_low(lane, entry));
                    pushed = 0;
                    for (later = entry + 1; later < count; later = later + 1)
                        if (entry_slot[later] + 32 >= slots)
                            pushed = pushed + 1;
                    if (!word[26] && pushed > 0 && pushed >= best_pushed) begin
                        best_lane = lane;
                        best_entry = entry;
                        best_pushed = pushed;
                    end
                end
            end
        end
    endtask

    task corner_phase_stop;
        reg [31:0] status_value;
        reg [23:0] address;
        integer    lane;
        integer    entry;
        integer    pushed;
        begin
            corner_begin("corner_phase_stop");
            corner_reset;
            corner_open("corner_n2m1h3");
            reload_case;
            corner_step(status_value);
            corner_compare(0, "STEP after the bring-up load");

            // double error in the gap field (bit 26) and in col (bit 2)
            pick_gap_entry(lane, entry, pushed);
            corner_check(lane >= 0, "no structure entry whose gap can run the stream past its end");
            if (lane >= 0) begin
                address = structure_low(lane, entry);
                $display("[tb] %0s: double error in lane %0d entry %0d, %0d later entries pushed past the stream",
                         fault_case, lane, entry, pushed);
                inject_write(KIND_STRUCT, address, loaded_value(address), {1'b1, 6'd26, 1'b0, 1'b1, 6'd2});
                corner_late_requests = 0;
                corner_watch = 1'b1;
                corner_step(status_value);
                corner_check(status_value[9:0] == 10'h050,
                             "STATUS after the stop is not STRUCT_FAULT and REFACTOR_REQ alone");

                // documented recovery: rewrite the word, reload the slices, CONFIG
                put_word(address + 24'h4, loaded_value(address + 24'h4), ST_OK);
                put_word(address, loaded_value(address), ST_OK);
                read_status(status_value);
                corner_check(!status_value[BIT_STRUCT_FAULT], "STRUCT_FAULT not cleared by the rewrite");
                corner_load(LOAD_SLICES);
                put_word(CONFIG_REG, loaded_value(CONFIG_REG), ST_OK);
                read_status(status_value);
                corner_check(status_value[BIT_FACTOR_VALID] && status_value[4:0] == 5'd0,
                             "STATUS after CONFIG is not FACTOR_VALID without a fault");

                corner_watch = 1'b0;
                $display("[tb] %0s: %0d cycles of lane requests while the solver was idle",
                         fault_case, corner_late_requests);
                corner_check(corner_late_requests == 0, "a lane went on streaming after the run stopped");
                corner_step(status_value);
                corner_check(status_value[5:1] == 5'd0, "fault or abort bits after the recovery");
                corner_compare(0, "STEP after the recovery");
            end
            corner_end;
        end
    endtask

    // ------------------------------------------------------------------
    // Periodic loop whose l stream meets no host access

    task corner_period_l;
        integer    count;
        integer    action;
        integer    op;
        integer    period;
        integer    polls;
        reg [23:0] address;
        reg [31:0] value;
        reg [31:0] mask;
        reg [31:0] word;
        begin
            corner_begin("corner_period_l");
            corner_reset;
            corner_open("corner_loop_n3m1h3");
            $sformat(file_name, "%0s/%0s/actions.hex", corner_root, corner_case_name);
            read_hex(file_name, PERIOD_WORDS, 2, count);
            corner_check(count >= 4 && count % 4 == 0 && period_mem[count - 4] == OP_END,
                         "actions.hex does not end with an END action");
            reload_case;

            period = -1;
            action = 0;
            while (action < count) begin
                op      = period_mem[action];
                address = period_mem[action + 1][23:0];
                value   = period_mem[action + 2];
                mask    = period_mem[action + 3];
                case (op)
                    OP_WRITE:
                        put_word(address, value, mask[7:0]);

                    OP_CHECK: begin
                        get_word(address, word, ST_OK);
                        if ((word & mask) !== (value & mask))
                            $display("[tb] %0s: period %0d: %06x = %08x, the model gives %08x", fault_case,
                                     period, address, word, value);
                        corner_check((word & mask) === (value & mask), "a word differs from the model's loop");
                    end

                    OP_SYNC:
                        boundary_base = boundaries;

                    OP_PERIOD: begin
                        period = value;
                        corner_check(boundaries - boundary_base <= period + 1, "the host fell behind a period");
                        polls = 0;
                        while (boundaries - boundary_base < period + 1 && polls < 10000) begin
                            usb_cycles(64);
                            polls = polls + 1;
                        end
                        corner_check(boundaries - boundary_base == period + 1, "time-out waiting for the period");
                        $display("[tb] %0t %0s: period %0d", $time, fault_case, period);
                    end

                    OP_DONE, OP_IDLE: begin
                        polls = 0;
                        get_word(PERIOD_STATUS_REG, word, ST_OK);
                        while (!word[PERIOD_DONE_BIT] && polls < 20000) begin
                            polls = polls + 1;
                            get_word(PERIOD_STATUS_REG, word, ST_OK);
                        end
                        corner_check(word[PERIOD_DONE_BIT], "time-out waiting for PERIOD_STATUS.DONE");
                        if (op == OP_DONE) begin
                            $display("[tb] %0t %0s: period %0d done, PERIOD_STATUS %08x", $time, fault_case,
                                     period, word);
                            corner_check(boundaries - boundary_base == period + 1,
                                         "the period ended before PERIOD_STATUS.DONE");
                        end
                    end

                    OP_END:
                        $display("[tb] %0t %0s: actions done", $time, fault_case);

                    default: begin
                        corner_check(1'b0, "unknown action in actions.hex");
                        action = count;
                    end
                endcase
                action = action + 4;
            end
            corner_end;
        end
    endtask

    // ------------------------------------------------------------------

    task run_corner_solver(input integer mask);
        integer index;
        begin
            if (mask != 0) begin
                if (!$value$plusargs("corner_root=%s", corner_root))
                    $fatal(1, "+corner_root=DIR names no folder of compiled corner cases");
                if ((mask >> CORNER_CASES) != 0)
                    $fatal(1, "solver corner mask %02x selects a case that is not built", mask);
            end
            for (index = 0; index < CORNER_CASES; index = index + 1)
                if (mask[index])
                    case (index)
                        0: corner_new_schedule;
                        1: corner_filler_word;
                        2: corner_filler_engine;
                        3: corner_phase_stop;
                        default: corner_period_l;
                    endcase
        end
    endtask
