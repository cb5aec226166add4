// ----------------------------------------------------------------------------
// rx_bank_lane_fifo.sv : two-clock lane FIFO over register file macros
// ----------------------------------------------------------------------------

module rx_bank_lane_fifo #(
  parameter int WIDTH      = 576,
  parameter int SIDE_WIDTH = 0,
  localparam int SIDE_PORT = (SIDE_WIDTH > 0) ? SIDE_WIDTH : 1
) (
  // link side
  input  logic                 clk_link,
  input  logic                 rst_link_n,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [SIDE_PORT-1:0] write_side,
  output logic [1:0]           free_count,

  // core side
  input  logic                 clk_core,
  input  logic                 rst_pointer_n,
  input  logic                 read_enable,
  output logic [WIDTH-1:0]     read_data,
  output logic [SIDE_PORT-1:0] read_side,
  output logic [rx_pkg::LANE_PTR_WIDTH-1:0] read_pointer,
  output logic                 empty
);

  import rx_pkg::*;

  localparam int MACROS = WIDTH / 64;

  logic [LANE_PTR_WIDTH-1:0] write_pointer;
  logic [LANE_PTR_WIDTH-1:0] write_gray;
  logic [LANE_PTR_WIDTH-1:0] write_gray_core;
  logic [LANE_PTR_WIDTH-1:0] read_gray;
  logic [LANE_PTR_WIDTH-1:0] read_gray_link;
  logic [1:0]                read_link;
  logic [1:0]                read_seen;
  logic [LANE_PTR_WIDTH-1:0] write_next;
  logic [LANE_PTR_WIDTH-1:0] read_next;

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  // The Gray copy changes at the edge that writes the macro, so the core side
  // never sees an entry before it is stored.
  assign write_next = write_pointer + LANE_PTR_WIDTH'(1);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= LANE_PTR_WIDTH'(bin_to_gray(16'(write_next)));
    end
  end

  // ==========================================================================
  // Free count seen on the link side
  // ==========================================================================

  rx_sync #(
    .WIDTH (LANE_PTR_WIDTH)
  ) u_read_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (read_gray),
    .q     (read_gray_link)
  );

  // The pointer moves at most two entries between link edges, so two bits
  // of it give the count.
  assign read_link  = 2'(gray_to_bin(16'(read_gray_link)));
  assign free_count = read_link - read_seen;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= read_link;
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  // Kept through a core reset: only the link reset clears it.
  rx_sync #(
    .WIDTH (LANE_PTR_WIDTH)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (rst_pointer_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign empty     = write_gray_core == read_gray;
  assign read_next = read_pointer + LANE_PTR_WIDTH'(1);

  always_ff @(posedge clk_core or negedge rst_pointer_n) begin
    if (!rst_pointer_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray    <= LANE_PTR_WIDTH'(bin_to_gray(16'(read_next)));
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rx_sram_128x64 u_sram (
      .clk_write     (clk_link),
      .write_enable  (write_enable),
      .write_address (write_pointer[LANE_ADDR_WIDTH-1:0]),
      .write_data    (write_data[64*m +: 64]),
      .clk_read      (clk_core),
      .read_enable   (read_enable),
      .read_address  (read_pointer[LANE_ADDR_WIDTH-1:0]),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Side flops
  // ==========================================================================

  // Written and read at the macro addresses, so the Gray pointers guard them
  // as they guard the macros.
  if (SIDE_WIDTH > 0) begin : g_side
    logic [SIDE_WIDTH-1:0] side_memory [1 << LANE_ADDR_WIDTH];

    always_ff @(posedge clk_link) begin
      if (write_enable) begin
        side_memory[write_pointer[LANE_ADDR_WIDTH-1:0]] <= write_side;
      end
    end

    // The read is split in two to keep the select short: the read edge
    // takes one entry of each group of 16, and the group is chosen after it.
    // Only the chosen entry is guarded, but the others never reach read_side.
    localparam int GROUP_BITS  = 4;
    localparam int SELECT_BITS = LANE_ADDR_WIDTH - GROUP_BITS;

    logic [SIDE_WIDTH-1:0]  side_group [1 << SELECT_BITS];
    logic [SELECT_BITS-1:0] side_select;

    always_ff @(posedge clk_core) begin
      if (read_enable) begin
        for (int g = 0; g < (1 << SELECT_BITS); g++) begin
          side_group[g] <= side_memory[{SELECT_BITS'(g), read_pointer[GROUP_BITS-1:0]}];
        end
        side_select <= read_pointer[LANE_ADDR_WIDTH-1:GROUP_BITS];
      end
    end

    assign read_side = side_group[side_select];
  end else begin : g_no_side
    logic unused_side;
    assign unused_side = ^write_side;
    assign read_side   = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Judged outside the link reset only: at power-up its clocked copy leaves
  // the core side unknown for two edges.
  always_ff @(posedge clk_core) begin
    if (rst_pointer_n) begin
      read_when_empty : assert (!read_enable || !empty);
    end
  end

endmodule
