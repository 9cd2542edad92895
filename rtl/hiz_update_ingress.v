module hiz_update_ingress (
  input             clk,
  input             reset,
  input      [1:0]  slice_id,
  input             clear_busy,

  input             tu_valid,
  input      [35:0] tu_data,
  output            tu_ready,

  output            block_accept,
  output            update_start,
  output reg        update_merge,
  output reg [3:0]  update_tile,
  output reg        update_all,
  output reg [15:0] update_depth,
  output     [1:0]  block_bank,
  output            block_select_next,
  output     [7:0]  block_address,
  output reg        evt_drop
);

  reg [3:0] frame;
  reg       phase_now;
  reg [1:0] merge_window;
  reg [4:0] held_x;
  reg [4:0] held_y;

  // frame counter and own phase
  wire [3:0] frame_next = reset ? 4'd0 : frame + 4'd1;

  always @(posedge clk) begin
    frame <= frame_next;
    phase_now <= (frame_next == {slice_id, 2'b00});
  end

  // port decode
  wire [5:0] block_x = tu_data[7:2];
  wire [5:0] block_y = tu_data[15:10];
  wire own_quarter = ({block_y[0], block_x[0]} == slice_id);
  wire known_op = (tu_data[35:33] == 3'b000);
  wire usable = own_quarter & known_op;
  wire same_block = (block_x[5:1] == held_x) & (block_y[5:1] == held_y);
  wire merge_open = merge_window[0] | merge_window[1];

  // a dropped update goes at once, a new block only in the phase, a merge only inside the window
  assign tu_ready = ~clear_busy & (~usable | phase_now | (merge_open & same_block));

  wire accept = tu_valid & tu_ready;
  assign block_accept = accept & usable & phase_now;
  wire merge_accept = accept & usable & ~phase_now;
  wire drop_accept = accept & ~usable;

  // window and held block
  always @(posedge clk) begin
    if (reset) begin
      merge_window <= 2'b00;
      update_merge <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      merge_window <= {merge_window[0], block_accept};
      update_merge <= merge_accept;
      evt_drop <= drop_accept;
    end
  end

  always @(posedge clk) begin
    if (block_accept) begin
      held_x <= block_x[5:1];
      held_y <= block_y[5:1];
    end
  end

  assign update_start = merge_window[0];
  assign block_bank = {held_y[0], held_x[0]};
  assign block_select_next = block_x[1];
  assign block_address = {held_y[4:1], held_x[4:1]};

  // accepted update, valid with update_start or update_merge
  always @(posedge clk) begin
    update_tile <= {tu_data[9:8], tu_data[1:0]};
    update_all <= tu_data[32];
    update_depth <= tu_data[31:16];
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(accept && clear_busy));
      assert (!(merge_accept && !merge_open));
    end
  end

endmodule
