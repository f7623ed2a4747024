// Eight-entry pixel pair FIFO from clk_pix to clk_core with Gray pointers.
module dse_pixel_fifo (
  input  logic       clk_pix,
  input  logic       rst_pix_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_mode,
  input  logic       pix_valid,
  input  logic       pix_sof,
  input  logic       pix_sol,
  input  logic [7:0] pix_ref,
  input  logic [7:0] pix_tgt,
  output logic       out_valid,
  output logic       out_sof,
  output logic       out_sol,
  output logic [7:0] out_ref,
  output logic [7:0] out_tgt,
  input  logic       out_pop,
  output logic       out_pixel_reset
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int ENTRY_BITS = 18;

  // RESETS

  logic either_reset_n;
  logic write_released;
  logic write_reset_n;
  logic read_released;
  logic read_reset_n;
  logic pixel_side_released;

  // Either raw reset clears the write side, which counts its three edges
  // from the later of the two releases. The read side is cleared by the core
  // reset alone and learns of the pixel reset through u_pixel_state_sync, so
  // that the core sees it and the emptying of the FIFO on one edge.
  assign either_reset_n = rst_pix_n & rst_core_n;

  dse_sync u_write_reset_sync (
    .clk   (clk_pix),
    .rst_n (either_reset_n),
    .d     (1'b1),
    .q     (write_released)
  );

  assign write_reset_n = write_released | scan_mode;

  dse_sync u_read_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (read_released)
  );

  assign read_reset_n = read_released | scan_mode;

  dse_sync u_pixel_state_sync (
    .clk   (clk_core),
    .rst_n (read_reset_n),
    .d     (write_released),
    .q     (pixel_side_released)
  );

  assign out_pixel_reset = ~pixel_side_released;

  // POINTER CROSSINGS

  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  // The write pointer returns to zero at once when the pixel side is reset,
  // which changes several bits. Its synchronizer has a third stage, so that
  // u_pixel_state_sync, two stages from the same reset, holds the read side
  // before a mixed value can reach it.
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    dse_sync #(.STAGES(3)) u_write_gray_sync (
      .clk   (clk_core),
      .rst_n (read_reset_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );

    dse_sync u_read_gray_sync (
      .clk   (clk_pix),
      .rst_n (write_reset_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // WRITE SIDE

  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic                    frame_seen;    // a pix_sof has been taken since reset
  logic                    full;
  logic                    write;

  // Full when the write pointer is one lap ahead, which in Gray code
  // inverts the two top bits.
  assign write_pointer_next = write_pointer + 1'b1;
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};

  // A pair that finds the FIFO full is dropped. The core drains faster than
  // the pixel rate, so this happens only if the core stops reading.
  assign write = pix_valid & (frame_seen | pix_sof) & ~full;

  always_ff @(posedge clk_pix or negedge write_reset_n) begin
    if (!write_reset_n) begin
      frame_seen <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (pix_valid & pix_sof) begin
        frame_seen <= 1'b1;
      end
      if (write) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    if (write) begin
      entry[write_pointer[ADDRESS_BITS-1:0]] <= {pix_sof, pix_sol, pix_ref, pix_tgt};
    end
  end

  // READ SIDE

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    head_valid;
  logic [ENTRY_BITS-1:0]   head;
  logic                    load;

  assign read_pointer_next = read_pointer + 1'b1;
  assign load = ~out_pixel_reset & (write_gray_synced != read_gray) & (~head_valid | out_pop);

  always_ff @(posedge clk_core or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (out_pixel_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      head_valid <= load | (head_valid & ~out_pop);
    end
  end

  // An entry holds still from its write until it is read, and its pointer
  // reaches this side two core edges after the write, so the head register
  // takes it without a synchronizer.
  always_ff @(posedge clk_core) begin
    if (load) begin
      head <= entry[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

  assign out_valid = head_valid;
  assign out_sof = head[17];
  assign out_sol = head[16];
  assign out_ref = head[15:8];
  assign out_tgt = head[7:0];

endmodule
