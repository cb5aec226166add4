// ----------------------------------------------------------------------------
// rx_bank_out.sv : channel port output stage, two alternating registers
// ----------------------------------------------------------------------------

module rx_bank_out #(
  parameter int WIDTH = 1276
) (
  input  logic             clk,
  input  logic             rst_valid_n,
  input  logic             rst_out_n,
  input  logic             rst_skid_n,
  input  logic             scan_en,

  // from the beat builder
  input  logic             push,
  input  logic             hold,
  input  logic             confirm,
  input  logic [3:0]       beat_valid,
  input  logic [WIDTH-1:0] beat_data,
  input  logic [1:0]       beat_marks,
  output logic             space,
  output logic             empty,

  // channel port
  input  logic             ready,
  output logic [3:0]       out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy,
  output logic             marked,

  // marks of the beat that the next load presents, and of a held beat
  output logic [1:0]       next_marks,
  output logic             held,
  output logic             holding,
  output logic [1:0]       held_marks
);

  localparam int GATES   = (WIDTH + 127) / 128;
  localparam int SELECTS = (WIDTH + 15) / 16;

  logic [3:0]       full_valid;
  logic [3:0]       hidden_valid;
  logic             hidden_busy;
  logic [3:0]       waiting_valid;
  logic             waiting;
  logic [3:0]       arriving_valid;
  logic             select;
  logic             load_target;
  logic [1:0]       load;
  logic [1:0]       marks [2];
  logic [WIDTH-1:0] data [2];

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Beats alternate between data registers 0 and 1, and select names the one
  // on the port. The valids of the presented beat and of the hidden beat are
  // registers of their own, so ready reaches the valids and the selects only.
  // Either data register loads from the builder alone, without ready.
  assign busy        = |full_valid;
  assign hidden_busy = |hidden_valid;
  assign waiting     = |waiting_valid;
  assign space       = !hidden_busy && !waiting;
  assign empty       = !busy && !hidden_busy && !waiting;

  // Held beat
  //
  // A beat pushed with hold waits for the io delivered count, which confirm
  // reports late in the cycle. The pairing logic holds a beat only into an
  // empty stage, so it sits in the selected register and its valids go to
  // the port in the cycle of confirm. Like ready, confirm reaches only the
  // valids and the count after the presented beat.
  assign held           = waiting;
  assign holding        = waiting || (push && hold);
  assign arriving_valid = waiting ? waiting_valid : (push ? beat_valid : '0);
  assign held_marks     = waiting ? marks[select] : beat_marks;

  // A load goes to the selected register while the port is empty, so a reset
  // that discards the hidden beat leaves no stale register to present.
  assign load_target = busy ? !select : select;
  assign load[0]     = push && !load_target;
  assign load[1]     = push && load_target;

  // next beat on a transfer
  (* keep *) logic [3:0] fill_valid;
  (* keep *) logic [3:0] held_valid;
  (* keep *) logic [3:0] kept_valid;

  assign fill_valid = hidden_busy ? hidden_valid
                      : ((holding && !confirm) ? '0 : arriving_valid);
  assign held_valid = busy ? full_valid : fill_valid;
  assign kept_valid = busy ? fill_valid : '0;

  assign next_marks = hidden_busy ? marks[!select] : (holding ? 2'b00 : beat_marks);

  // ==========================================================================
  // Valids and select
  // ==========================================================================

  // Cleared only by the core reset, so a presented beat survives a link reset.
  // The port copy falls at once; the logic here reads full_valid, which
  // follows a cycle or two later, so that a reset part-way through a cycle
  // never splits a load of the data registers.
  always_ff @(posedge clk or negedge rst_valid_n) begin
    if (!rst_valid_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= ready ? fill_valid : held_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      full_valid <= '0;
    end else begin
      full_valid <= ready ? fill_valid : held_valid;
    end
  end

  // Discarded by either reset: its beat has not been presented yet.
  always_ff @(posedge clk or negedge rst_skid_n) begin
    if (!rst_skid_n) begin
      hidden_valid <= '0;
    end else begin
      hidden_valid <= ready ? '0 : kept_valid;
    end
  end

  // Dropped by either reset with the hidden beat
  always_ff @(posedge clk or negedge rst_skid_n) begin
    if (!rst_skid_n) begin
      waiting_valid <= '0;
    end else begin
      waiting_valid <= (holding && !confirm) ? arriving_valid : '0;
    end
  end

  // The port data is a select between the two registers, with little time
  // left after it, so every 16 bits read their own copy of the select.
  (* keep *) logic [SELECTS-1:0] select_copy;

  always_ff @(posedge clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      select      <= 1'b0;
      select_copy <= '0;
    end else if (ready && busy) begin
      select      <= !select;
      select_copy <= {SELECTS{!select}};
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // marks travel with the data and count only behind a valid
  for (genvar r = 0; r < 2; r++) begin : g_marks
    always_ff @(posedge clk or negedge rst_out_n) begin
      if (!rst_out_n) begin
        marks[r] <= '0;
      end else if (load[r]) begin
        marks[r] <= beat_marks;
      end
    end
  end

  // gated in slices of about 128 bits
  for (genvar g = 0; g < GATES; g++) begin : g_slice
    localparam int LO = g * WIDTH / GATES;
    localparam int HI = (g + 1) * WIDTH / GATES;

    for (genvar r = 0; r < 2; r++) begin : g_register
      logic             gated_clock;
      logic [HI-LO-1:0] slice;

      rx_clock_gate u_gate (
        .clk     (clk),
        .enable  (load[r]),
        .scan_en (scan_en),
        .gclk    (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        slice <= beat_data[HI-1:LO];
      end

      assign data[r][HI-1:LO] = slice;
    end
  end

  for (genvar c = 0; c < SELECTS; c++) begin : g_select
    localparam int LO = c * WIDTH / SELECTS;
    localparam int HI = (c + 1) * WIDTH / SELECTS;

    assign out_data[HI-1:LO] = select_copy[c] ? data[1][HI-1:LO] : data[0][HI-1:LO];
  end

  // a marked header not yet transferred, on the port or hidden
  assign marked = ((busy || waiting) && |marks[select]) || (hidden_busy && |marks[!select]);

endmodule
