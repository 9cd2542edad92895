    // merge window and visibility bound
    localparam DEPTH_LOW = 16'h2000;
    localparam DEPTH_HIGH = 16'h6000;
    localparam DEPTH_PROBE = 16'h4000;

    // Port N owns a row of four level-3 cells. The low area in cell S
    // makes level 3, the group maximum, the region test or level 0 decide
    // the probes over block X of the site.
    function integer site_x(input integer port, input integer site);
        site_x = 16 * site + 4 + port % 2;
    endfunction

    function integer site_y(input integer port, input integer site);
        site_y = 16 * port + 4 + port / 2;
    endfunction

    task fill_sites;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                fill_blocks(0, 15, 16 * port, 16 * port + 15, DEPTH_LOW);
                fill_blocks(16, 23, 16 * port, 16 * port + 7, DEPTH_LOW);
                fill_blocks(36, 39, 16 * port + 4, 16 * port + 7, DEPTH_LOW);
                fill_blocks(site_x(port, 3), site_x(port, 3) + 2, site_y(port, 3), site_y(port, 3), DEPTH_LOW);
            end
            settle;
        end
    endtask

    task push_site_probe(input integer port, input integer site, input integer at_cycle);
        integer x0;
        integer y0;
        begin
            x0 = 512 * site;
            y0 = 512 * port;
            case (site)
                0: push_box_at(x0, x0 + 511, y0, y0 + 511, DEPTH_PROBE, at_cycle);
                1: push_box_at(x0, x0 + 255, y0, y0 + 255, DEPTH_PROBE, at_cycle);
                2: push_box_at(x0 + 128, x0 + 255, y0 + 128, y0 + 255, DEPTH_PROBE, at_cycle);
                default: push_box_at(32 * site_x(port, 3), 32 * site_x(port, 3) + 95, 32 * site_y(port, 3),
                                     32 * site_y(port, 3) + 31, DEPTH_PROBE, at_cycle);
            endcase
        end
    endtask

    // up to three updates at one port, the first in a chosen cycle of the
    // frame and the others a given number of cycles after the one before,
    // then probes exactly VISIBILITY_CYCLES after the last handshake
    task merge_trial(input integer port, input integer site, input integer count,
                     input [35:0] first, input [35:0] second, input [35:0] third,
                     input integer offset, input integer phase);
        integer bx;
        integer by;
        integer index;
        integer last_time;
        integer probe_index;
        begin
            bx = site_x(port, site);
            by = site_y(port, site);
            index = update_source_tail[port];
            push_update_at(port, first, next_phase(cycle + 2, phase));
            if (offset == 1) begin
                push_update_at(port, second, 0);
                if (count > 2)
                    push_update_at(port, third, 0);
                wait_update_accepted(port, index + count - 1, last_time);
            end
            else begin
                wait_update_accepted(port, index, last_time);
                push_update_at(port, second, last_time + offset);
                wait_update_accepted(port, index + 1, last_time);
                if (count > 2) begin
                    push_update_at(port, third, last_time + offset);
                    wait_update_accepted(port, index + 2, last_time);
                end
            end

            probe_index = box_source_tail;
            push_site_probe(port, site, last_time + VISIBILITY_CYCLES);
            push_box_at(32 * bx, 32 * bx + 31, 32 * by, 32 * by + 31, DEPTH_PROBE, 0);
            push_box_at(32 * bx + 64, 32 * bx + 95, 32 * by, 32 * by + 31, DEPTH_PROBE, 0);
            wait_results(400);
            check_accepted_at(probe_index, last_time + VISIBILITY_CYCLES);

            push_update_at(port, tile_update(4 * bx, 4 * by, DEPTH_LOW, 1), 0);
            push_update_at(port, tile_update(4 * bx + 8, 4 * by, DEPTH_LOW, 1), 0);
        end
    endtask

    // one block of each slice, the four meeting at block (56, 24)
    localparam INFLIGHT_X = 56;
    localparam INFLIGHT_Y = 24;
    localparam INFLIGHT_KINDS = 6;
    localparam DEPTH_LOWER = 16'h0800;
    localparam DEPTH_BELOW_ALL = 16'h0400;
    localparam DEPTH_ABOVE_ALL = 16'h8000;

    function [35:0] inflight_update(input integer port, input integer kind, input integer step);
        integer tx;
        integer ty;
        begin
            tx = 4 * (INFLIGHT_X + port % 2);
            ty = 4 * (INFLIGHT_Y + port / 2);
            case (kind * 3 + step)
                0, 1:  inflight_update = tile_update(tx + 1, ty + 1, DEPTH_HIGH, 0);
                2:     inflight_update = tile_update(tx + 2, ty + 1, DEPTH_HIGH, 0);
                3, 4:  inflight_update = tile_update(tx, ty, DEPTH_HIGH, 1);
                5:     inflight_update = tile_update(tx + 1, ty + 2, DEPTH_LOWER, 0);
                6, 7:  inflight_update = tile_update(tx + 1, ty + 1, DEPTH_LOWER, 0);
                8:     inflight_update = tile_update(tx + 2, ty + 2, DEPTH_LOWER, 0);
                9, 10: inflight_update = tile_update(tx, ty, DEPTH_LOWER, 1);
                11:    inflight_update = tile_update(tx + 2, ty + 1, DEPTH_HIGH, 0);
                12:    inflight_update = tile_update(tx + 1, ty + 1, DEPTH_HIGH, 0);
                13:    inflight_update = tile_update(tx + 1, ty + 2, DEPTH_HIGH, 0);
                14:    inflight_update = tile_update(tx + 1, ty + 1, DEPTH_LOWER, 0);
                15:    inflight_update = tile_update(tx + 2, ty + 2, DEPTH_HIGH, 0);
                16:    inflight_update = tile_update(tx, ty, DEPTH_LOWER, 1);
                default: inflight_update = tile_update(tx + 2, ty + 1, DEPTH_HIGH, 0);
            endcase
        end
    endfunction

    // Three updates back to back at every port, so the second and third
    // merge in cycles 1 and 2 of the window, with a box on the four blocks
    // in every cycle from before the first handshake until the updates are
    // visible. Each slice gets a query on its block in flight in every
    // cycle of its read-modify-write. The corner tiles stay untouched.
    task inflight_trial(input integer kind, input integer lead);
        integer port;
        integer start;
        integer index;
        integer x0;
        integer y0;
        begin
            x0 = 32 * INFLIGHT_X;
            y0 = 32 * INFLIGHT_Y;
            start = cycle + 8;
            for (index = 0; index < 80; index = index + 1)
                case (index % 4)
                    0: push_box_at(x0, x0 + 63, y0, y0 + 63, DEPTH_ABOVE_ALL, start + index);
                    1: push_box_at(x0, x0 + 63, y0, y0 + 63, DEPTH_BELOW_ALL, start + index);
                    2: push_box_at(x0 + 1, x0 + 62, y0 + 2, y0 + 61, DEPTH_PROBE, start + index);
                    default: push_box_at(x0 + 24, x0 + 39, y0 + 24, y0 + 39, DEPTH_PROBE, start + index);
                endcase
            for (port = 0; port < 4; port = port + 1)
                for (index = 0; index < 3; index = index + 1)
                    push_update_at(port, inflight_update(port, kind, index), start + lead);
            wait_results(1000);
            settle;
            push_box(x0, x0 + 63, y0, y0 + 63, DEPTH_PROBE);
            push_box(x0, x0 + 63, y0, y0 + 63, DEPTH_BELOW_ALL);
            push_box(x0, x0 + 63, y0, y0 + 63, DEPTH_ABOVE_ALL);
            fill_blocks(INFLIGHT_X, INFLIGHT_X + 1, INFLIGHT_Y, INFLIGHT_Y + 1, DEPTH_LOW);
            wait_results(1000);
            settle;
        end
    endtask

    // updates offered back to back to one block at every port, from a
    // given cycle of the frame; the slice takes a new-block update in its
    // phase and merges the next two in the two cycles after it, so once the
    // first two fill the port's buffer, the port takes three updates in
    // consecutive cycles from the cycle after each phase
    localparam STREAM_FRAMES = 3;
    localparam STREAM_UPDATES = 2 + 3 * STREAM_FRAMES;

    function [35:0] stream_update(input integer port, input integer index, input integer lead);
        integer tile;
        integer tx;
        integer ty;
        begin
            tile = (5 * index + 3 * lead) % 16;
            tx = 4 * (INFLIGHT_X + port % 2) + tile % 4;
            ty = 4 * (INFLIGHT_Y + port / 2) + tile / 4;
            case ((index + lead + port) % 5)
                0:       stream_update = tile_update(tx, ty, DEPTH_LOWER, 1);
                1, 3:    stream_update = tile_update(tx, ty, DEPTH_HIGH, 0);
                default: stream_update = tile_update(tx, ty, DEPTH_LOWER, 0);
            endcase
        end
    endfunction

    task stream_trial(input integer lead);
        integer port;
        integer index;
        integer slot;
        integer first;
        integer expected;
        integer taken;
        integer tile;
        begin
            for (port = 0; port < 4; port = port + 1)
                for (index = 0; index < STREAM_UPDATES; index = index + 1)
                    push_update_at(port, stream_update(port, index, lead), next_phase(cycle + 2, lead));
            wait_updates_taken(400);

            for (port = 0; port < 4; port = port + 1) begin
                slot = update_source_tail[port] - STREAM_UPDATES;
                first = update_accept_time[port * UPDATE_SOURCE_SIZE + (slot + 2) % UPDATE_SOURCE_SIZE];
                if ((first - core_release_cycle - PHASE_DELAY - 4 * port) % 16 != 0) begin
                    $display("BENCH FAIL cycle %0d third update of a stream to one block taken at port %0d %0d cycles after the core reset release, not in the cycle after the slice's phase",
                             cycle, port, first - core_release_cycle);
                    bench_fail;
                end
                for (index = 3; index < STREAM_UPDATES; index = index + 1) begin
                    expected = first + 16 * ((index - 2) / 3) + (index - 2) % 3;
                    taken = update_accept_time[port * UPDATE_SOURCE_SIZE + (slot + index) % UPDATE_SOURCE_SIZE];
                    if (taken != expected) begin
                        $display("BENCH FAIL cycle %0d update %0d of a stream to one block taken at port %0d in cycle %0d, expected %0d with the merges of its frame",
                                 cycle, index, port, taken, expected);
                        bench_fail;
                    end
                end
            end

            // every tile at the merged depth
            settle;
            for (port = 0; port < 4; port = port + 1)
                for (tile = 0; tile < 16; tile = tile + 1)
                    push_box(32 * (INFLIGHT_X + port % 2) + 8 * (tile % 4), 32 * (INFLIGHT_X + port % 2) + 8 * (tile % 4) + 7,
                             32 * (INFLIGHT_Y + port / 2) + 8 * (tile / 4), 32 * (INFLIGHT_Y + port / 2) + 8 * (tile / 4) + 7,
                             DEPTH_PROBE);
            wait_results(1000);
            fill_blocks(INFLIGHT_X, INFLIGHT_X + 1, INFLIGHT_Y, INFLIGHT_Y + 1, DEPTH_LOW);
            settle;
        end
    endtask

    task run_merge;
        integer port;
        integer site;
        integer kind;
        integer offset;
        integer phase;
        integer tx;
        integer ty;
        begin
            watchdog_cycles = 400000;
            power_on(0);
            fill_sites;
            fill_blocks(INFLIGHT_X, INFLIGHT_X + 1, INFLIGHT_Y, INFLIGHT_Y + 1, DEPTH_LOW);
            settle;
            for (kind = 0; kind < INFLIGHT_KINDS; kind = kind + 1)
                for (offset = 0; offset < 4; offset = offset + 1)
                    inflight_trial(kind, 4 * offset + kind % 4);
            for (offset = 0; offset < 16; offset = offset + 1)
                stream_trial(offset);

            for (port = 0; port < 4; port = port + 1)
                for (site = 0; site < 4; site = site + 1) begin
                    tx = 4 * site_x(port, site);
                    ty = 4 * site_y(port, site);

                    // two updates, the second from one to twenty cycles after the first
                    for (kind = 0; kind < 4; kind = kind + 1)
                        for (offset = 1; offset <= 20; offset = offset + 1) begin
                            phase = (offset * 7 + kind * 3 + site * 5 + port) % 16;
                            case (kind)
                                0: merge_trial(port, site, 2, tile_update(tx + 1, ty + 2, DEPTH_HIGH, 0),
                                               tile_update(tx, ty, DEPTH_LOW, 1), 0, offset, phase);
                                1: merge_trial(port, site, 2, tile_update(tx, ty, DEPTH_LOW, 1),
                                               tile_update(tx + 3, ty + 1, DEPTH_HIGH, 0), 0, offset, phase);
                                2: merge_trial(port, site, 2, tile_update(tx + 2, ty + 3, DEPTH_HIGH, 0),
                                               tile_update(tx + 2, ty + 3, DEPTH_LOW, 0), 0, offset, phase);
                                default: merge_trial(port, site, 2, tile_update(tx + 1, ty + 1, DEPTH_HIGH, 0),
                                                     tile_update(tx + 10, ty, DEPTH_HIGH, 0), 0, offset, phase);
                            endcase
                        end

                    // three back to back in every phase, filling both cycles of the window
                    for (phase = 0; phase < 16; phase = phase + 1) begin
                        merge_trial(port, site, 3, tile_update(tx + 1, ty, DEPTH_HIGH, 0),
                                    tile_update(tx + 2, ty + 2, DEPTH_HIGH, 0),
                                    tile_update(tx + 3, ty + 3, DEPTH_LOW, 1), 1, phase);
                        merge_trial(port, site, 3, tile_update(tx, ty, DEPTH_LOW, 1),
                                    tile_update(tx + 1, ty + 3, DEPTH_HIGH, 0),
                                    tile_update(tx + 3, ty + 2, DEPTH_HIGH, 0), 1, phase);
                        merge_trial(port, site, 3, tile_update(tx + 1, ty + 1, DEPTH_HIGH, 0),
                                    tile_update(tx + 9, ty + 1, DEPTH_HIGH, 0),
                                    tile_update(tx + 1, ty + 1, DEPTH_LOW, 0), 2 + phase % 3, phase);
                    end

                    // merge order: the cycle-2 merge on the first tile, and a
                    // whole-block merge in cycle 1 under a tile merge in cycle 2
                    for (phase = 0; phase < 16; phase = phase + 4) begin
                        merge_trial(port, site, 3, tile_update(tx + 2, ty + 1, DEPTH_HIGH, 0),
                                    tile_update(tx + 1, ty + 3, DEPTH_HIGH, 0),
                                    tile_update(tx + 2, ty + 1, DEPTH_LOW, 0), 1, phase + port % 4);
                        merge_trial(port, site, 3, tile_update(tx + 3, ty, DEPTH_LOW, 0),
                                    tile_update(tx + 3, ty + 3, DEPTH_HIGH, 0),
                                    tile_update(tx + 3, ty, DEPTH_HIGH, 0), 1, phase + site % 4);
                        merge_trial(port, site, 3, tile_update(tx + 2, ty + 2, DEPTH_HIGH, 0),
                                    tile_update(tx, ty, DEPTH_HIGH, 1),
                                    tile_update(tx + 1, ty + 2, DEPTH_LOW, 0), 1, phase + (port + site) % 4);
                    end
                end
        end
    endtask
