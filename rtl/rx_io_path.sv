// ----------------------------------------------------------------------------
// rx_io_path.sv : io buffer, write side, read side
// ----------------------------------------------------------------------------

module rx_io_path (
  input  logic          clk_link,
  input  logic          rst_link_n,
  input  logic          clk_core,
  input  logic          rst_valid_n,
  input  logic          rst_core_n,
  input  logic          rst_link_core_n,
  input  logic          scan_en,

  // link side
  input  logic          io_valid_in,
  input  logic          io_first_in,
  input  logic [1023:0] io_data_in,
  input  logic [13:0]   io_token_in,
  input  logic          io_mark_in,
  input  logic [15:0]   io_parity_in,
  input  logic [39:0]   bank_snap,
  input  logic [7:0]    dispatched_gray,
  input  logic          quiet,
  output logic [1:0]    free_flits,

  // injection: link-domain toggle, target held from the registers
  input  logic          inj_toggle,
  input  logic [1:0]    inj_target,

  // bank returns, core clock
  input  logic [39:0]   bank_delivered,
  input  logic [39:0]   bank_delivered_after,
  input  logic [3:0]    channel_ready,
  input  logic [39:0]   bank_dispatched,
  input  logic [3:0]    bank_head_valid,
  input  logic [31:0]   bank_head_snap,
  input  logic [3:0]    bank_head_wait,

  // io port
  output logic          io_valid,
  output logic [1023:0] io_data,
  output logic          io_last,
  output logic [13:0]   io_token,
  output logic          io_err,
  input  logic          io_ready,

  // to the banks, core clock
  output logic [7:0]    delivered,
  output logic [7:0]    dispatched,
  output logic          head_valid,
  output logic [39:0]   head_snap,
  output logic          head_untrusted,
  output logic          out_marked,

  output logic          ready,
  output logic          parity_event
);

  localparam int MACROS = 17;

  logic                write_enable;
  logic [6:0]          write_address;
  logic [1087:0]       write_data;
  logic [7:0]          write_gray;
  logic                read_enable;
  logic [6:0]          read_address;
  logic [1087:0]       read_data;
  logic [7:0]          read_gray;
  logic [63:0]         mark_memory;

  // ==========================================================================
  // Write side
  // ==========================================================================

  rx_io_write u_write (
    .clk           (clk_link),
    .rst_n         (rst_link_n),
    .io_valid      (io_valid_in),
    .io_first      (io_first_in),
    .io_data       (io_data_in),
    .io_token      (io_token_in),
    .io_mark       (io_mark_in),
    .io_parity     (io_parity_in),
    .bank_snap     (bank_snap),
    .inj_toggle    (inj_toggle),
    .inj_target    (inj_target),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .free_flits    (free_flits),
    .mark_memory   (mark_memory)
  );

  // ==========================================================================
  // Buffer
  // ==========================================================================

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rx_sram_128x64 u_sram (
      .clk_write     (clk_link),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64]),
      .clk_read      (clk_core),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  rx_io_read u_read (
    .clk             (clk_core),
    .rst_valid_n     (rst_valid_n),
    .rst_n           (rst_core_n),
    .rst_link_n      (rst_link_core_n),
    .scan_en         (scan_en),
    .write_gray      (write_gray),
    .dispatched_gray (dispatched_gray),
    .quiet           (quiet),
    .mark_memory     (mark_memory),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_gray       (read_gray),
    .bank_delivered  (bank_delivered),
    .bank_delivered_after (bank_delivered_after),
    .channel_ready   (channel_ready),
    .bank_dispatched (bank_dispatched),
    .bank_head_valid (bank_head_valid),
    .bank_head_snap  (bank_head_snap),
    .bank_head_wait  (bank_head_wait),
    .io_valid        (io_valid),
    .io_data         (io_data),
    .io_last         (io_last),
    .io_token        (io_token),
    .io_err          (io_err),
    .io_ready        (io_ready),
    .delivered       (delivered),
    .dispatched      (dispatched),
    .head_valid      (head_valid),
    .head_snap       (head_snap),
    .head_untrusted  (head_untrusted),
    .out_marked      (out_marked),
    .ready           (ready),
    .parity_event    (parity_event)
  );

endmodule
