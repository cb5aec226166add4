// ----------------------------------------------------------------------------
// rx_io_write.sv : io buffer write side and sideband
// ----------------------------------------------------------------------------

module rx_io_write (
  input  logic          clk,
  input  logic          rst_n,

  // stage 2 register and dispatch
  input  logic          io_valid,
  input  logic          io_first,
  input  logic [1023:0] io_data,
  input  logic [13:0]   io_token,
  input  logic          io_mark,
  input  logic [15:0]   io_parity,
  input  logic [39:0]   bank_snap,

  // injection: link-domain toggle and target
  input  logic          inj_toggle,
  input  logic [1:0]    inj_target,

  // macros
  output logic          write_enable,
  output logic [6:0]    write_address,
  output logic [1087:0] write_data,

  // pointers
  output logic [7:0]    write_gray,
  input  logic [7:0]    read_gray,
  output logic [1:0]    free_flits,
  output logic [63:0]   mark_memory
);

  import rx_pkg::*;

  // ==========================================================================
  // Sideband
  // ==========================================================================

  logic [62:0] side_fields;
  logic [63:0] side;
  logic        inject_now;

  always_comb begin
    side_fields        = '0;
    side_fields[15:0]  = io_parity;
    if (io_first) begin
      side_fields[55:16] = bank_snap;
    end else begin
      side_fields[29:16] = io_token;
      side_fields[30]    = 1'b1;
    end
  end

  // The injected flip follows the parity, so the read side sees a sideband
  // parity error.
  assign side = {^side_fields, side_fields[62:17], side_fields[16] ^ inject_now,
                 side_fields[15:0]};

  assign write_enable  = io_valid;
  assign write_data    = {side, io_data};

  // ==========================================================================
  // Injection
  // ==========================================================================

  // The target is the register block's link-side copy, which is loaded
  // before the toggle flips and held until the next request. Requests for
  // the banks leave a waiting io request armed.
  logic toggle_seen;
  logic armed;

  assign inject_now = armed && io_valid && io_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      armed       <= 1'b0;
    end else begin
      toggle_seen <= inj_toggle;
      if (inj_toggle != toggle_seen && inj_target == 2'd3) begin
        armed <= 1'b1;
      end else if (inject_now) begin
        armed <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  logic [7:0] write_pointer;
  logic [7:0] write_next;

  assign write_next    = write_pointer + 8'd1;
  assign write_address = write_pointer[6:0];

  // The Gray copy moves at the edge that writes the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (io_valid) begin
      write_pointer <= write_next;
      write_gray    <= 8'(bin_to_gray(16'(write_next)));
    end
  end

  // Marks are kept beside the buffer, one for each flit, and read by the
  // core side behind the same pointers as the macros.
  always_ff @(posedge clk) begin
    if (io_valid && io_first) begin
      mark_memory[write_pointer[6:1]] <= io_mark;
    end
  end

  // ==========================================================================
  // Freed flits
  // ==========================================================================

  logic [7:0] read_gray_link;
  logic [7:0] read_link;
  logic [6:0] flits_seen;
  logic [6:0] flits_advance;

  rx_sync #(
    .WIDTH (8)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_link)
  );

  assign read_link     = 8'(gray_to_bin(16'(read_gray_link)));
  assign flits_advance = read_link[7:1] - flits_seen;
  assign free_flits    = flits_advance[1:0];

  logic unused_advance;
  assign unused_advance = ^{read_link[0], flits_advance[6:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flits_seen <= '0;
    end else begin
      flits_seen <= read_link[7:1];
    end
  end

endmodule
