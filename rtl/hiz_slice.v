`include "hiz_defs.vh"

module hiz_slice #(
  parameter QUERY_DEPTH = `HIZ_QUERY_DEPTH
) (
  input         clk,
  input         rst,
  input  [1:0]  slice_id,

  input         tu_valid,
  input  [35:0] tu_data,
  output        tu_ready,

  input         qry_valid,
  input  [47:0] qry_data,
  output        qry_credit,
  output        vrd_valid,
  output        vrd_data,

  output        rgn_valid,
  output [23:0] rgn_data,

  input         clr_start,
  output        clr_busy,
  output        upd_busy,
  output        evt_drop,

  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  reg reset;

  always @(posedge clk) begin
    reset <= rst;
  end

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // clear engine
  wire [7:0] clear_address;

  hiz_slice_clear u_clear (
    .clk           (clk),
    .reset         (reset),
    .clear_start   (clr_start),
    .clear_busy    (clr_busy),
    .clear_address (clear_address)
  );

  // update ingress
  wire        block_accept;
  wire        update_start;
  wire        update_merge;
  wire [3:0]  update_tile;
  wire        update_all;
  wire [15:0] update_depth;
  wire [1:0]  block_bank;
  wire        block_select_next;
  wire [7:0]  block_address;

  hiz_update_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .slice_id      (slice_id),
    .clear_busy    (clr_busy),
    .tu_valid      (tu_valid),
    .tu_data       (tu_data),
    .tu_ready      (tu_ready),
    .block_accept  (block_accept),
    .update_start  (update_start),
    .update_merge  (update_merge),
    .update_tile   (update_tile),
    .update_all    (update_all),
    .update_depth  (update_depth),
    .block_bank    (block_bank),
    .block_select_next (block_select_next),
    .block_address (block_address),
    .evt_drop      (evt_drop)
  );

  // bank read-modify-write and level 1
  wire         update_read;
  wire         update_write;
  wire         update_in_flight;
  wire [255:0] update_read_data;
  wire [255:0] update_word;
  wire         level1_enable;
  wire         level1_write;
  wire [7:0]   level1_address;
  wire [63:0]  level1_write_data;
  wire [63:0]  level1_read_data;

  hiz_bank_rmw u_rmw (
    .clk               (clk),
    .reset             (reset),
    .block_accept      (block_accept),
    .update_start      (update_start),
    .update_merge      (update_merge),
    .update_tile       (update_tile),
    .update_all        (update_all),
    .update_depth      (update_depth),
    .block_bank        (block_bank),
    .block_address     (block_address),
    .clear_write       (clr_busy),
    .clear_address     (clear_address),
    .bank_read         (update_read),
    .bank_write        (update_write),
    .in_flight         (update_in_flight),
    .bank_read_data    (update_read_data),
    .bank_word         (update_word),
    .level1_enable     (level1_enable),
    .level1_write      (level1_write),
    .level1_address    (level1_address),
    .level1_write_data (level1_write_data),
    .level1_read_data  (level1_read_data),
    .rgn_valid         (rgn_valid),
    .rgn_data          (rgn_data),
    .upd_busy          (upd_busy)
  );

  hiz_l1_ram u_level1 (
    .clk        (clk),
    .enable     (level1_enable),
    .write      (level1_write),
    .address    (level1_address),
    .write_data (level1_write_data),
    .read_data  (level1_read_data)
  );

  // block query
  wire         query_read;
  wire [1:0]   query_bank;
  wire [7:0]   query_address;
  wire [1:0]   query_data_bank;
  wire [15:0]  query_zmin;
  wire [15:0]  query_tile_greater;

  hiz_block_query #(
    .QUERY_DEPTH (QUERY_DEPTH)
  ) u_query (
    .clk                (clk),
    .reset              (reset),
    .slice_id           (slice_id),
    .clear_busy         (clr_busy),
    .qry_valid          (qry_valid),
    .qry_data           (qry_data),
    .qry_credit         (qry_credit),
    .update_in_flight   (update_in_flight),
    .update_port_busy   (update_read | update_write),
    .update_bank        (block_bank),
    .update_address     (block_address),
    .query_read         (query_read),
    .query_bank         (query_bank),
    .query_address      (query_address),
    .query_data_bank    (query_data_bank),
    .query_zmin         (query_zmin),
    .query_tile_greater (query_tile_greater),
    .vrd_valid          (vrd_valid),
    .vrd_data           (vrd_data)
  );

  // bank crossbar and level-0 banks
  wire [3:0]    bank_enable;
  wire [3:0]    bank_write;
  wire [31:0]   bank_address;
  wire [255:0]  bank_write_data;
  wire [1023:0] bank_read_data;
  wire [511:0]  pair_update_data;
  wire [31:0]   pair_query_greater;

  hiz_bank_crossbar u_crossbar (
    .clk                (clk),
    .reset              (reset),
    .clear_write        (clr_busy),
    .clear_address      (clear_address),
    .update_read        (update_read),
    .update_write       (update_write),
    .update_bank        (block_bank),
    .update_address     (block_address),
    .update_word        (update_word),
    .update_read_data   (update_read_data),
    .query_read         (query_read),
    .query_bank         (query_bank),
    .query_address      (query_address),
    .query_data_pair    (query_data_bank[1]),
    .query_tile_greater (query_tile_greater),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .pair_update_data   (pair_update_data),
    .pair_query_greater (pair_query_greater)
  );

  // bank pairs, placed in the pin channels, send the centre one update word and
  // 16 compare bits each instead of both read words
  hiz_bank_pair u_pair_west (
    .clk                (clk),
    .bank_read_data     (bank_read_data[511:0]),
    .query_zmin         (query_zmin),
    .query_select       (query_data_bank[0]),
    .update_load        (block_accept),
    .update_select_next (block_select_next),
    .query_tile_greater (pair_query_greater[15:0]),
    .update_read_data   (pair_update_data[255:0])
  );

  hiz_bank_pair u_pair_east (
    .clk                (clk),
    .bank_read_data     (bank_read_data[1023:512]),
    .query_zmin         (query_zmin),
    .query_select       (query_data_bank[0]),
    .update_load        (block_accept),
    .update_select_next (block_select_next),
    .query_tile_greater (pair_query_greater[31:16]),
    .update_read_data   (pair_update_data[511:256])
  );

  hiz_bank_ram u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[255:0])
  );

  hiz_bank_ram u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[511:256])
  );

  hiz_bank_ram u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[767:512])
  );

  hiz_bank_ram u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1023:768])
  );

  // assertions wait for a full-length reset, since a simulation may start from any state
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= reset ? reset_cycles + 5'd1 : 5'd0;
  end

  // the top idles every update before it starts a clear
  always @(posedge clk) begin
    if (reset_cycles == 5'd16 && !reset) begin
      assert (!(clr_start && (upd_busy || block_accept)));
    end
  end

endmodule
