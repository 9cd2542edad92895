    // resets alone and together
    localparam RESET_CORE = 0;
    localparam RESET_REGISTER_PORT = 1;
    localparam RESET_BOTH = 2;

    // boxes and updates spread over the next few hundred cycles
    task start_traffic(input integer boxes, input integer updates);
        integer index;
        integer bx;
        integer by;
        begin
            for (index = 0; index < boxes; index = index + 1)
                push_box_at(8 * random_below(64), 8 * random_below(64) + random_below(200),
                            8 * random_below(64), 8 * random_below(64) + random_below(200),
                            random_below(2) ? DEPTH_PROBE : DEPTH_FAR_PROBE, cycle + 2 * index);
            for (index = 0; index < updates; index = index + 1) begin
                bx = random_below(16);
                by = random_below(16);
                push_tile(4 * bx + random_below(4), 4 * by + random_below(4),
                          random_below(2) ? DEPTH_NEAR : DEPTH_HIGH, random_below(2));
            end
        end
    endtask

    // first access after a register port reset, ready by the second s_axi_aclk edge
    task first_read_after_release(input [11:0] address, input integer released, input [31:0] expected,
                                  input [31:0] mask);
        reg [31:0] value;
        reg [1:0] response;
        reg done;
        integer at_cycle;
        begin
            axi_read(address, value, response, at_cycle, done);
            if (!done || response != OKAY || (value & mask) != (expected & mask)) begin
                $display("BENCH FAIL cycle %0d first read of %03x after reset gave %08x response %0d done %0d, expected %08x",
                         cycle, address, value, response, done, expected);
                bench_fail;
            end
            if (at_cycle - released > 7) begin
                $display("BENCH FAIL cycle %0d first read after reset accepted %0d cycles after release",
                         cycle, at_cycle - released);
                bench_fail;
            end
        end
    endtask

    localparam PHASE_UPDATES = 6;

    task check_update_phases(input integer row);
        integer port;
        integer index;
        integer slot;
        integer taken;
        begin
            for (port = 0; port < 4; port = port + 1)
                for (index = 0; index < PHASE_UPDATES; index = index + 1)
                    push_update_at(port, tile_update(4 * (2 * index + port % 2), 4 * (2 * row + port / 2), DEPTH_NEAR, 1), 0);
            wait_updates_taken(400);

            // the first two fill the buffer without waiting
            for (port = 0; port < 4; port = port + 1)
                for (index = 2; index < PHASE_UPDATES; index = index + 1) begin
                    slot = port * UPDATE_SOURCE_SIZE + (update_source_tail[port] - PHASE_UPDATES + index) % UPDATE_SOURCE_SIZE;
                    taken = update_accept_time[slot] - core_release_cycle;
                    if ((taken - PHASE_DELAY - 4 * port) % 16 != 0) begin
                        $display("BENCH FAIL cycle %0d new-block update taken at port %0d %0d cycles after the core reset release, outside the slice's phase",
                                 cycle, port, taken);
                        bench_fail;
                    end
                end
        end
    endtask

    task apply_reset(input integer kind, input integer length);
        case (kind)
            RESET_CORE: reset_core(length);
            RESET_REGISTER_PORT: reset_register_port(length);
            default: reset_both(length);
        endcase
    endtask

    // a reset asserted a given number of cycles into one register transfer
    task reset_in_transfer(input integer kind, input integer offset, input integer write);
        reg [1:0] response;
        reg done;
        reg [31:0] value;
        integer at_cycle;
        integer released;
        reg [2:0] written;
        begin
            written = 1 + (offset + kind) % 7;
            fork
                if (write)
                    axi_write(ADDRESS_CONTROL, written, 4'hf, offset % 3, response, done);
                else
                    axi_read(ADDRESS_CONTROL, value, response, at_cycle, done);
                begin
                    wait_cycles(offset);
                    apply_reset(kind, 16);
                    released = cycle;
                end
            join
            if (kind == RESET_CORE) begin
                if (!done || response != OKAY) begin
                    $display("BENCH FAIL cycle %0d transfer disturbed by a core reset %0d cycles in", cycle, offset);
                    bench_fail;
                end
                if (write)
                    expect_read(ADDRESS_CONTROL, written, OKAY);
            end
            else
                first_read_after_release(ADDRESS_CONTROL, released, 0, 32'hffffffff);
            if (kind != RESET_REGISTER_PORT)
                wait_clear_end;
            wait_cycles(4);
        end
    endtask

    task run_resets;
        integer offset;
        integer kind;
        integer released;
        integer index;
        integer held;
        integer lost;
        integer finished;
        reg [1:0] response;
        reg done;
        begin
            watchdog_cycles = 200000;
            power_on(64);
            fill_patchwork(0, 0);
            settle;
            start_traffic(100, 0);
            wait_results(4000);

            // core reset alone in mid-traffic, register port still working
            write_control(0);
            start_traffic(300, 200);
            wait_cycles(150);
            fork
                begin
                    reset_core(40);
                    released = cycle;
                end
                begin
                    wait_cycles(4);
                    read_expect(ADDRESS_STATUS, 2, 32'h2);
                    write_register(ADDRESS_CLEAR, 1, OKAY);
                    read_expect(ADDRESS_BOX_COUNT, 0, 32'hffffffff);
                    read_expect(ADDRESS_CONTROL, 0, 32'hffffffff);
                    finished = cycle;
                end
            join
            if (finished >= released) begin
                $display("BENCH FAIL cycle %0d register accesses during a core reset finished in cycle %0d, after the release in cycle %0d",
                         cycle, finished, released);
                bench_fail;
            end
            wait_clear_end;
            wait_results(8000);
            settle;
            expect_no_clear(300);
            check_counters;
            fill_patchwork(0, 0);
            start_traffic(100, 0);
            wait_results(4000);

            // core reset at minimum length with boxes and updates at the port
            write_control(0);
            start_traffic(200, 120);
            wait_cycles(60);
            reset_core(16);
            wait_clear_end;
            wait_results(8000);
            settle;
            start_traffic(100, 0);
            wait_results(4000);
            check_counters;

            // register port reset alone, with core traffic going on
            write_control(3);
            fill_patchwork(0, 0);
            start_traffic(300, 100);
            wait_cycles(80);
            held = results_taken;
            lost = results_lost;
            reset_register_port(16);
            released = cycle;
            first_read_after_release(ADDRESS_CONTROL, released, 0, 32'hffffffff);
            if (results_taken == held || results_lost != lost) begin
                $display("BENCH FAIL cycle %0d results stopped or were lost across a register port reset", cycle);
                bench_fail;
            end
            wait_results(8000);
            settle;
            check_counters;

            // both resets at minimum length in mid-traffic
            write_control(0);
            start_traffic(300, 100);
            wait_cycles(100);
            reset_both(16);
            released = cycle;
            first_read_after_release(ADDRESS_STATUS, released, 1, 32'h3);
            wait_clear_end;
            wait_results(8000);
            settle;
            start_traffic(100, 0);
            wait_results(4000);
            check_counters;

            // each reset in each cycle of a register transfer
            for (kind = 0; kind < 3; kind = kind + 1)
                for (offset = 0; offset < 10; offset = offset + 1) begin
                    reset_in_transfer(kind, offset, 1);
                    reset_in_transfer(kind, offset, 0);
                end

            // updates in each cycle around a core reset release and assertion
            for (offset = 0; offset < 8; offset = offset + 1) begin
                fork
                    reset_core(16);
                    begin
                        wait_cycles(12 + offset);
                        for (index = 0; index < 4; index = index + 1)
                            push_update_at(index, tile_update(4 * (2 * offset + index % 2), 4 * (2 * offset + index / 2),
                                                              DEPTH_NEAR, 1), 0);
                    end
                join
                wait_clear_end;
                settle;
                probe_blocks(0, 15, 2 * offset, 2 * offset + 1);
                wait_results(2000);
            end
            for (offset = 0; offset < 4; offset = offset + 1) begin
                for (index = 0; index < 4; index = index + 1)
                    push_update_at(index, tile_update(4 * (2 * offset + index % 2), 4 * (2 * offset + index / 2) + 32,
                                                      DEPTH_NEAR, 1), cycle + offset);
                wait_cycles(offset);
                reset_core(16);
                wait_clear_end;
                settle;
                probe_blocks(0, 15, 2 * offset + 8, 2 * offset + 9);
                wait_results(2000);
            end

            // a CLEAR write in the first cycle after a core reset is ignored
            reset_core(16);
            axi_write(ADDRESS_CLEAR, 1, 4'hf, ORDER_TOGETHER, response, done);
            wait_clear_end;
            expect_no_clear(300);
            check_counters;

            // the frame restarts at each release, and the four lengths move the release across the old frame
            for (offset = 0; offset < 4; offset = offset + 1) begin
                reset_core(16 + offset);
                wait_clear_end;
                check_update_phases(offset);
            end
            check_counters;
        end
    endtask
