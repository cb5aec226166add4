// ----------------------------------------------------------------------------
// rx_bank_hdr_pipe.sv : header lane prefetch, decode and hold
// ----------------------------------------------------------------------------

module rx_bank_hdr_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane
  input  logic         lane_empty,
  output logic         lane_read,
  input  logic [127:0] lane_data,
  input  logic [1:0]   lane_side,

  // control
  input  logic         run,
  input  logic         discard,
  input  logic         take,
  input  logic [rx_pkg::IO_COUNT_WIDTH-1:0] io_delivered,
  input  logic [rx_pkg::IO_COUNT_WIDTH-1:0] io_dispatched,
  input  logic         io_waits,

  // head entry
  output logic         head_valid,
  output logic [95:0]  head_header,
  output logic [13:0]  head_token,
  output logic [rx_pkg::IO_COUNT_WIDTH-1:0] head_snap,
  output logic         head_mark,
  output logic         head_write,
  output logic         head_corrected,
  output logic         head_uncorrectable,
  output logic         head_released
);

  import rx_pkg::*;

  logic memory_valid;
  logic read_valid;
  logic syndrome_valid;
  logic load_memory;
  logic load_read;
  logic load_syndrome;
  logic load_head;

  // ==========================================================================
  // Stage advance
  // ==========================================================================

  // A stage loads when it is empty or its entry moves on. The macro output
  // register is the first stage and holds while read_enable is low.
  assign load_head     = !head_valid || take;
  assign load_syndrome = !syndrome_valid || load_head;
  assign load_read     = !read_valid || load_syndrome;
  assign load_memory   = !memory_valid || load_read;

  assign lane_read = !lane_empty && ((run && load_memory) || discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid   <= 1'b0;
      read_valid     <= 1'b0;
      syndrome_valid <= 1'b0;
      head_valid     <= 1'b0;
    end else begin
      if (load_memory) begin
        memory_valid <= run && lane_read;
      end
      if (load_read) begin
        read_valid <= memory_valid;
      end
      if (load_syndrome) begin
        syndrome_valid <= read_valid;
      end
      if (load_head) begin
        head_valid <= syndrome_valid;
      end
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic         read_clock;
  logic [127:0] read_word;
  logic [1:0]   read_side;

  rx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (load_read && memory_valid),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= lane_data;
    read_side <= lane_side;
  end

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  logic                      syndrome_clock;
  logic [HDR_CHECK_BITS-1:0] check;
  logic [HDR_DATA_BITS-1:0]  stored_data;
  logic [HDR_CHECK_BITS-1:0] syndrome;
  logic [1:0]                stored_side;

  rx_secded_enc #(
    .K (HDR_DATA_BITS),
    .R (HDR_CHECK_BITS)
  ) u_enc (
    .data  (read_word[HDR_DATA_BITS-1:0]),
    .check (check)
  );

  rx_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (load_syndrome && read_valid),
    .scan_en (scan_en),
    .gclk    (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    stored_data <= read_word[HDR_DATA_BITS-1:0];
    syndrome    <= check ^ read_word[HDR_WORD_WIDTH-1:HDR_DATA_BITS];
    stored_side <= read_side;
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic                     head_clock;
  logic [HDR_DATA_BITS-1:0] corrected_data;
  logic                     corrected;
  logic                     uncorrectable;
  logic                     released_on_entry;
  logic                     released_now;

  rx_secded_dec #(
    .K (HDR_DATA_BITS),
    .R (HDR_CHECK_BITS)
  ) u_dec (
    .data          (stored_data),
    .syndrome      (syndrome),
    .data_out      (corrected_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  rx_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load_head && syndrome_valid),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  // An uncorrectable snapshot is replaced by the io dispatched count.
  always_ff @(posedge head_clock) begin
    head_header        <= corrected_data[HDR_WIDTH-1:0];
    head_token         <= corrected_data[HDR_TOKEN_LSB +: TOKEN_WIDTH];
    head_snap          <= uncorrectable ? io_dispatched : corrected_data[HDR_SNAP_LSB +: IO_COUNT_WIDTH];
    head_mark          <= stored_side[0];
    head_write         <= stored_side[1];
    head_corrected     <= corrected;
    head_uncorrectable <= uncorrectable;
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // A clean entry is judged on entry from its raw snapshot, so that a head
  // with no error can leave in its first cycle. Others are judged a cycle
  // later from the corrected head. A release is kept until the entry leaves.
  assign released_on_entry = syndrome == '0
                             && count_reached(16'(io_delivered),
                                              16'(stored_data[HDR_SNAP_LSB +: IO_COUNT_WIDTH]),
                                              IO_COUNT_WIDTH);
  assign released_now = count_reached(16'(io_delivered), 16'(head_snap), IO_COUNT_WIDTH)
                        || (head_uncorrectable && io_waits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_released <= 1'b0;
    end else if (load_head) begin
      head_released <= syndrome_valid && released_on_entry;
    end else if (head_valid && released_now) begin
      head_released <= 1'b1;
    end
  end

  // mark and write come from the side flops
  logic unused_flags;
  assign unused_flags = ^corrected_data[HDR_WRITE_BIT:HDR_MARK_BIT];

endmodule
