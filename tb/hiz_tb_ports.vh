    // box, update and result ports
    localparam BOX_SOURCE_SIZE = 32768;
    localparam UPDATE_SOURCE_SIZE = 16384;
    localparam OUTSTANDING_SIZE = 1024;
    localparam HISTORY_SIZE = 64;
    localparam BOXES_HELD = 130;
    localparam COUNTER_LATENCY = 2;
    localparam DROP_LATENCY = 20;
    localparam WINDOWS = 16;

    integer cycle = 0;
    reg     random_inputs = 0;

    // boxes waiting to be offered, in order
    reg [71:0] box_source [0:BOX_SOURCE_SIZE-1];
    integer    box_source_time [0:BOX_SOURCE_SIZE-1];
    reg [18:0] box_source_expected [0:BOX_SOURCE_SIZE-1];
    integer    box_accept_time [0:BOX_SOURCE_SIZE-1];
    reg [3:0]  box_source_window [0:BOX_SOURCE_SIZE-1];
    reg [3:0]  box_window = 0;
    integer    box_source_tail = 0;
    integer    box_offered = -1;
    integer    box_valid_percent = 100;
    integer    next_tag = 0;

    // updates waiting to be offered, per port
    reg [35:0] update_source [0:4*UPDATE_SOURCE_SIZE-1];
    integer    update_source_time [0:4*UPDATE_SOURCE_SIZE-1];
    integer    update_accept_time [0:4*UPDATE_SOURCE_SIZE-1];
    integer    update_source_tail [0:3];
    integer    update_offered [0:3];
    integer    updates_accepted [0:3];
    integer    update_valid_percent = 100;

    // results
    integer    res_ready_percent = 100;
    integer    res_ready_low_until = 0;
    reg        res_hold = 0;
    reg [17:0] res_hold_data = 0;

    // boxes accepted and not yet answered
    reg [71:0] outstanding_box [0:OUTSTANDING_SIZE-1];
    integer    outstanding_cycle [0:OUTSTANDING_SIZE-1];
    integer    outstanding_epoch [0:OUTSTANDING_SIZE-1];
    reg        outstanding_fallback [0:OUTSTANDING_SIZE-1];
    reg [18:0] outstanding_expected [0:OUTSTANDING_SIZE-1];
    reg [3:0]  outstanding_window [0:OUTSTANDING_SIZE-1];
    integer    boxes_accepted = 0;
    integer    results_taken = 0;
    integer    results_lost = 0;
    reg        capacity_reported = 0;

    // CONTROL values in order, each taking effect between its start and end
    localparam CONTROL_LOG_SIZE = 1024;
    reg [2:0]  control_value [0:CONTROL_LOG_SIZE-1];
    integer    control_start [0:CONTROL_LOG_SIZE-1];
    integer    control_end [0:CONTROL_LOG_SIZE-1];
    integer    control_changes = 1;

    // epochs separate clears and core resets
    integer    epoch = 0;
    reg        epoch_switch_pending = 0;
    reg        clearing = 1'b1;
    integer    clear_guard_cycle = 0;
    integer    clear_shortest_end = 0;
    integer    clears_seen = 0;
    integer    clear_writes_seen = 0;

    // core reset tracking
    integer    core_resets = 0;
    integer    core_resets_seen = 0;
    reg        core_in_reset = 1'b1;
    integer    core_release_cycle = 0;

    // the slice's own reset register releases at the fourth edge after
    // rst_n rises and its frame starts there; a new-block update is taken
    // at the end of the slice's phase, and the freed buffer entry takes the
    // next update at the port one edge later
    localparam PHASE_DELAY = 5;

    // event counts as the block should count them
    integer    count_boxes = 0;
    integer    count_culled = 0;
    integer    count_errors = 0;
    integer    count_updates = 0;
    integer    count_drops_low = 0;
    integer    count_drops_high = 0;
    integer    drop_queue [0:1023];
    integer    drop_queue_head = 0;
    integer    drop_queue_tail = 0;
    integer    history [0:6*HISTORY_SIZE-1];
    integer    last_update_cycle = -1000;

    // result statistics, overall and per measurement window
    integer    result_by_level [0:15];
    integer    window_accepted [0:WINDOWS-1];
    integer    window_first_accept [0:WINDOWS-1];
    integer    window_last_accept [0:WINDOWS-1];
    integer    window_results [0:WINDOWS-1];
    integer    window_first_result [0:WINDOWS-1];
    integer    window_last_result [0:WINDOWS-1];
    integer    window_by_level [0:16*WINDOWS-1];

    // gaps between update handshakes at each port
    reg        measure_update_gaps = 0;
    integer    update_last_accept [0:3];
    integer    update_longest_gap [0:3];

    task bench_init;
        integer index;
        begin
            failures = 0;
            cycle = 0;
            random_inputs = 0;
            rst_n = 1'b1;
            s_axi_aresetn = 1'b1;
            box_valid = 1'b0;
            box_data = 0;
            res_ready = 1'b1;
            tu_valid = 4'b0;
            for (index = 0; index < 4; index = index + 1) begin
                tu_data[index] = 0;
                update_source_tail[index] = 0;
                update_offered[index] = -1;
                updates_accepted[index] = 0;
            end
            s_axi_awvalid = 1'b0;
            s_axi_awaddr = 0;
            s_axi_wvalid = 1'b0;
            s_axi_wdata = 0;
            s_axi_wstrb = 0;
            s_axi_bready = 1'b1;
            s_axi_arvalid = 1'b0;
            s_axi_araddr = 0;
            s_axi_rready = 1'b1;
            scan_en = 1'b0;
            test_mode = 1'b0;
            scan_in = 0;

            box_source_tail = 0;
            box_offered = -1;
            box_valid_percent = 100;
            update_valid_percent = 100;
            res_ready_percent = 100;
            res_ready_low_until = 0;
            res_hold = 0;
            next_tag = 0;
            boxes_accepted = 0;
            results_taken = 0;
            results_lost = 0;
            capacity_reported = 0;
            control_changes = 1;
            control_value[0] = 0;
            control_start[0] = 0;
            control_end[0] = 0;
            epoch = 0;
            epoch_switch_pending = 0;
            clearing = 1;
            clear_guard_cycle = 0;
            clear_shortest_end = 0;
            clears_seen = 0;
            clear_writes_seen = 0;
            core_resets = 0;
            core_resets_seen = 0;
            core_in_reset = 1;
            core_release_cycle = 0;
            count_boxes = 0;
            count_culled = 0;
            count_errors = 0;
            count_updates = 0;
            count_drops_low = 0;
            count_drops_high = 0;
            drop_queue_head = 0;
            drop_queue_tail = 0;
            last_update_cycle = -1000;
            for (index = 0; index < 6 * HISTORY_SIZE; index = index + 1)
                history[index] = 0;
            for (index = 0; index < 16; index = index + 1)
                result_by_level[index] = 0;
            for (index = 0; index < WINDOWS; index = index + 1) begin
                window_accepted[index] = 0;
                window_first_accept[index] = 0;
                window_last_accept[index] = 0;
                window_results[index] = 0;
                window_first_result[index] = 0;
                window_last_result[index] = 0;
            end
            for (index = 0; index < 16 * WINDOWS; index = index + 1)
                window_by_level[index] = 0;
            box_window = 0;
            measure_update_gaps = 0;
            log_head = 0;
            log_settled = 0;
            model_epoch = -1;
            model_rebuild(0);
            axi_init;

            // every array too, so that a run starts alike from any state
            for (index = 0; index < BOX_SOURCE_SIZE; index = index + 1) begin
                box_source[index] = 0;
                box_source_time[index] = 0;
                box_source_expected[index] = 0;
                box_accept_time[index] = 0;
                box_source_window[index] = 0;
            end
            for (index = 0; index < 4 * UPDATE_SOURCE_SIZE; index = index + 1) begin
                update_source[index] = 0;
                update_source_time[index] = 0;
                update_accept_time[index] = 0;
            end
            for (index = 0; index < OUTSTANDING_SIZE; index = index + 1) begin
                outstanding_box[index] = 0;
                outstanding_cycle[index] = 0;
                outstanding_epoch[index] = 0;
                outstanding_fallback[index] = 0;
                outstanding_expected[index] = 0;
                outstanding_window[index] = 0;
            end
            for (index = 1; index < CONTROL_LOG_SIZE; index = index + 1) begin
                control_value[index] = 0;
                control_start[index] = 0;
                control_end[index] = 0;
            end
            for (index = 0; index < 1024; index = index + 1)
                drop_queue[index] = 0;
            for (index = 0; index < 4; index = index + 1) begin
                update_last_accept[index] = 0;
                update_longest_gap[index] = 0;
            end
            for (index = 0; index < LOG_SIZE; index = index + 1) begin
                log_update[index] = 0;
                log_cycle[index] = 0;
                log_epoch[index] = 0;
            end
            for (index = 0; index < CASE_SIZE; index = index + 1) begin
                case_stimulus[index] = 0;
                case_expected[index] = 0;
            end
            for (index = 0; index < PROBE_SIZE; index = index + 1) begin
                probe_box[index] = 0;
                probe_cycle[index] = 0;
            end
            bench_ready = 1'b1;
        end
    endtask

    // drive every input half a cycle ahead of the edge that samples it
    always @(negedge clk)
        if (bench_ready) begin
            cycle = cycle + 1;
            if (!random_inputs)
                drive_ports;
        end

    task automatic drive_ports;
        integer port;
        integer index;
        begin
            if (box_valid && boxes_accepted > box_offered)
                box_valid = 1'b0;
            if (!box_valid && box_source_tail > boxes_accepted
                && cycle >= box_source_time[boxes_accepted % BOX_SOURCE_SIZE]
                && random_below(100) < box_valid_percent) begin
                box_valid = 1'b1;
                box_data = box_source[boxes_accepted % BOX_SOURCE_SIZE];
                box_offered = boxes_accepted;
            end

            for (port = 0; port < 4; port = port + 1) begin
                if (tu_valid[port] && updates_accepted[port] > update_offered[port])
                    tu_valid[port] = 1'b0;
                index = port * UPDATE_SOURCE_SIZE + updates_accepted[port] % UPDATE_SOURCE_SIZE;
                if (!tu_valid[port] && update_source_tail[port] > updates_accepted[port]
                    && cycle >= update_source_time[index]
                    && random_below(100) < update_valid_percent) begin
                    tu_valid[port] = 1'b1;
                    tu_data[port] = update_source[index];
                    update_offered[port] = updates_accepted[port];
                end
            end

            res_ready = cycle >= res_ready_low_until && random_below(100) < res_ready_percent;
            axi_drive;
        end
    endtask

    always @(negedge rst_n)
        core_resets = core_resets + 1;

    // outputs of a domain in reset must be low before any edge
    always @(negedge rst_n) begin
        #0.01;
        if (!rst_n && (box_ready || res_valid || tu_ready != 0)) begin
            $display("BENCH FAIL cycle %0d core reset asserted but box_ready %b res_valid %b tu_ready %b",
                     cycle, box_ready, res_valid, tu_ready);
            bench_fail;
        end
    end

    // sampled just after each edge, once the reset gating has settled
    always @(clk) begin
        #0.01;
        if (!rst_n && core_resets > 0 && (box_ready || res_valid || tu_ready != 0)) begin
            $display("BENCH FAIL cycle %0d in core reset: box_ready %b res_valid %b tu_ready %b",
                     cycle, box_ready, res_valid, tu_ready);
            bench_fail;
        end
    end

    task control_change_begin(input [2:0] value);
        integer slot;
        begin
            slot = control_changes % CONTROL_LOG_SIZE;
            control_value[slot] = value;
            control_start[slot] = cycle;
            control_end[slot] = 1 << 30;
            control_changes = control_changes + 1;
        end
    endtask

    // the value is in force for every box accepted from this cycle on
    task control_change_end(input integer at_cycle);
        control_end[(control_changes - 1) % CONTROL_LOG_SIZE] = at_cycle;
    endtask

    // every FINEST_LEVEL that may apply to a box accepted in a cycle
    function automatic [7:0] finest_levels(input integer at_cycle);
        integer change;
        integer active_until;
        reg [7:0] levels;
        reg stop;
        begin
            levels = 0;
            stop = 0;
            active_until = 1 << 30;
            for (change = control_changes - 1; change >= 0 && change >= control_changes - CONTROL_LOG_SIZE && !stop;
                 change = change - 1) begin
                if (control_start[change % CONTROL_LOG_SIZE] <= at_cycle && active_until > at_cycle)
                    levels[control_value[change % CONTROL_LOG_SIZE]] = 1;
                active_until = control_end[change % CONTROL_LOG_SIZE];
                if (active_until <= at_cycle)
                    stop = 1;
            end
            finest_levels = levels;
        end
    endfunction

    function [2:0] latest_finest_level(input integer unused);
        latest_finest_level = control_value[(control_changes - 1) % CONTROL_LOG_SIZE];
    endfunction

    task automatic record_history;
        integer slot;
        begin
            slot = cycle % HISTORY_SIZE;
            history[0 * HISTORY_SIZE + slot] = count_boxes;
            history[1 * HISTORY_SIZE + slot] = count_culled;
            history[2 * HISTORY_SIZE + slot] = count_errors;
            history[3 * HISTORY_SIZE + slot] = count_updates;
            history[4 * HISTORY_SIZE + slot] = count_drops_low;
            history[5 * HISTORY_SIZE + slot] = count_drops_high;
        end
    endtask

    task automatic check_result(input [17:0] result);
        integer slot;
        reg [71:0] box;
        reg [7:0] levels;
        reg allowed;
        integer level;
        reg [17:0] expected;
        integer window;
        begin
            slot = results_taken % OUTSTANDING_SIZE;
            box = outstanding_box[slot];
            levels = finest_levels(outstanding_cycle[slot]);
            model_advance(outstanding_cycle[slot] - VISIBILITY_CYCLES, outstanding_epoch[slot]);
            if (result[17:6] != box[71:60]) begin
                $display("BENCH FAIL cycle %0d result tag %03x, expected box %0d with tag %03x",
                         cycle, result[17:6], results_taken, box[71:60]);
                bench_fail;
            end
            else if (box_error(box)) begin
                if (result[5:0] != 6'b000001) begin
                    $display("BENCH FAIL cycle %0d error box tag %03x returned %05x",
                             cycle, box[71:60], result);
                    bench_fail;
                end
            end
            else begin
                allowed = 0;
                for (level = 0; level < 8; level = level + 1)
                    if (levels[level] && !result[0])
                        allowed = allowed || outcome_allowed(box, level, 1, result)
                                  || (outstanding_fallback[slot] && outcome_allowed(box, level, 0, result));
                if (!allowed) begin
                    expected = expected_result(box, latest_finest_level(0));
                    $display("BENCH FAIL cycle %0d box %0d tag %03x x %0d..%0d y %0d..%0d zmin %04x accepted at %0d: result culled %0d level %0d conservative %0d error %0d, model gives %05x (finest levels %b, fallback %0d, pending updates %0d)",
                             cycle, results_taken, box[71:60], box[10:0], box[21:11], box[32:22], box[43:33],
                             box[59:44], outstanding_cycle[slot], result[2], result[5:3], result[1], result[0],
                             expected, levels, outstanding_fallback[slot],
                             log_head - log_settled);
                    bench_fail;
                end
            end
            if (outstanding_expected[slot][18] && outstanding_expected[slot][17:0] != result) begin
                $display("BENCH FAIL cycle %0d box %0d tag %03x returned %05x, directed case expects %05x",
                         cycle, results_taken, box[71:60], result, outstanding_expected[slot][17:0]);
                bench_fail;
            end
            result_by_level[{result[2], result[5:3]}] = result_by_level[{result[2], result[5:3]}] + 1;
            window = outstanding_window[slot];
            if (window_results[window] == 0)
                window_first_result[window] = cycle;
            window_last_result[window] = cycle;
            window_results[window] = window_results[window] + 1;
            window_by_level[16 * window + {result[2], result[5:3]}] = window_by_level[16 * window + {result[2], result[5:3]}] + 1;
            results_taken = results_taken + 1;
        end
    endtask

    // sample every handshake on the rising edge
    always @(posedge clk)
        if (bench_ready && core_resets != 0)
            sample_core_ports;

    task automatic sample_core_ports;
        integer port;
        integer slot;
        reg any_handshake;
        begin
            if (core_resets != core_resets_seen) begin
                core_resets_seen = core_resets;
                core_in_reset = 1;
                results_lost = results_lost + boxes_accepted - results_taken;
                results_taken = boxes_accepted;
                epoch = epoch + 1;
                epoch_switch_pending = 0;
                clearing = 1;
                clear_guard_cycle = cycle;
                clear_shortest_end = cycle + 1000000;
                res_hold = 0;
                count_boxes = 0;
                count_culled = 0;
                count_errors = 0;
                count_updates = 0;
                count_drops_low = 0;
                count_drops_high = 0;
                drop_queue_head = drop_queue_tail;
            end

            if (core_in_reset && rst_n) begin
                core_in_reset = 0;
                core_release_cycle = cycle;
                clear_shortest_end = cycle + 256;
            end

            // clear command seen on the register port
            if (axi_clear_writes != clear_writes_seen) begin
                clear_writes_seen = axi_clear_writes;
                if (!clearing && rst_n) begin
                    clearing = 1;
                    clears_seen = clears_seen + 1;
                    epoch_switch_pending = 1;
                    clear_guard_cycle = axi_clear_write_cycle;
                    clear_shortest_end = axi_clear_write_cycle + 256;
                    // a drop still in flight may be discarded by the clear
                    drop_queue_head = drop_queue_tail;
                end
            end
            if (epoch_switch_pending && cycle > clear_guard_cycle) begin
                epoch = epoch + 1;
                epoch_switch_pending = 0;
            end

            any_handshake = 0;

            // tile updates
            for (port = 0; port < 4; port = port + 1)
                if (tu_valid[port] && tu_ready[port]) begin
                    any_handshake = 1;
                    slot = port * UPDATE_SOURCE_SIZE + updates_accepted[port] % UPDATE_SOURCE_SIZE;
                    update_accept_time[slot] = cycle;
                    if (measure_update_gaps) begin
                        if (cycle - update_last_accept[port] > update_longest_gap[port])
                            update_longest_gap[port] = cycle - update_last_accept[port];
                    end
                    update_last_accept[port] = cycle;
                    updates_accepted[port] = updates_accepted[port] + 1;
                    count_updates = count_updates + 1;
                    last_update_cycle = cycle;
                    if (effective_update(port, tu_data[port]))
                        model_log(tu_data[port], cycle, epoch);
                    else begin
                        count_drops_high = count_drops_high + 1;
                        if (!clearing) begin
                            drop_queue[drop_queue_tail % 1024] = cycle;
                            drop_queue_tail = drop_queue_tail + 1;
                        end
                    end
                end

            // boxes
            if (box_valid && box_ready) begin
                any_handshake = 1;
                slot = boxes_accepted % OUTSTANDING_SIZE;
                if (boxes_accepted - results_taken >= OUTSTANDING_SIZE) begin
                    $display("BENCH FAIL cycle %0d more than %0d boxes outstanding", cycle, OUTSTANDING_SIZE);
                    bench_fail;
                end
                outstanding_box[slot] = box_data;
                outstanding_cycle[slot] = cycle;
                outstanding_epoch[slot] = epoch;
                outstanding_fallback[slot] = last_update_cycle > cycle - VISIBILITY_CYCLES;
                outstanding_expected[slot] = box_source_expected[boxes_accepted % BOX_SOURCE_SIZE];
                box_accept_time[boxes_accepted % BOX_SOURCE_SIZE] = cycle;
                outstanding_window[slot] = box_source_window[boxes_accepted % BOX_SOURCE_SIZE];
                if (window_accepted[outstanding_window[slot]] == 0)
                    window_first_accept[outstanding_window[slot]] = cycle;
                window_last_accept[outstanding_window[slot]] = cycle;
                window_accepted[outstanding_window[slot]] = window_accepted[outstanding_window[slot]] + 1;
                boxes_accepted = boxes_accepted + 1;
                count_boxes = count_boxes + 1;
                if (boxes_accepted - results_taken > BOXES_HELD && !capacity_reported) begin
                    $display("BENCH FAIL cycle %0d box accepted with %0d boxes already outstanding, the block holds %0d",
                             cycle, boxes_accepted - results_taken - 1, BOXES_HELD);
                    bench_fail;
                    capacity_reported = 1;
                end
            end

            // no handshake between the ready fall of a clear and its end,
            // and the ready signals low for the 256 cycles of the clear
            if (clearing) begin
                if (rst_n && cycle > clear_guard_cycle && (box_ready || tu_ready != 0)) begin
                    clearing = 0;
                    if (cycle < clear_shortest_end) begin
                        $display("BENCH FAIL cycle %0d ready raised %0d cycles after the clear started, a clear takes 256",
                                 cycle, cycle - clear_guard_cycle);
                        bench_fail;
                    end
                end
                else if (any_handshake && cycle > clear_guard_cycle) begin
                    $display("BENCH FAIL cycle %0d handshake during a clear or reset (guard from cycle %0d)",
                             cycle, clear_guard_cycle);
                    bench_fail;
                end
            end

            // results
            if (res_valid) begin
                if (res_hold && res_data != res_hold_data) begin
                    $display("BENCH FAIL cycle %0d res_data changed from %05x to %05x while res_ready was low",
                             cycle, res_hold_data, res_data);
                    bench_fail;
                end
                if (res_ready) begin
                    res_hold = 0;
                    if (boxes_accepted == results_taken) begin
                        $display("BENCH FAIL cycle %0d result %05x without an outstanding box", cycle, res_data);
                        bench_fail;
                    end
                    else begin
                        check_result(res_data);
                        if (res_data[2])
                            count_culled = count_culled + 1;
                        if (res_data[0])
                            count_errors = count_errors + 1;
                    end
                end
                else begin
                    res_hold = 1;
                    res_hold_data = res_data;
                end
            end
            else if (res_hold && rst_n) begin
                $display("BENCH FAIL cycle %0d res_valid fell before res_ready", cycle);
                bench_fail;
                res_hold = 0;
            end

            // drops are counted once the slice has seen them
            while (drop_queue_head != drop_queue_tail && drop_queue[drop_queue_head % 1024] + DROP_LATENCY <= cycle) begin
                count_drops_low = count_drops_low + 1;
                drop_queue_head = drop_queue_head + 1;
            end
            record_history;

            // settle what no future check can miss
            if (boxes_accepted == results_taken)
                model_advance(cycle - VISIBILITY_CYCLES, epoch);
            else begin
                slot = results_taken % OUTSTANDING_SIZE;
                model_advance(outstanding_cycle[slot] - VISIBILITY_CYCLES, outstanding_epoch[slot]);
            end
        end
    endtask
