// ============================================================================
// dss_line_bus.sv   Line bank control, write assembly and read buses
// ============================================================================

module dss_line_bus
  import dss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  // reads from the request stage
  input  logic [1:0]                read_enable,
  input  logic [15:0]               read_address,
  // writes from the fill engine
  input  logic                      write_top,
  input  logic                      write_bottom,
  input  logic [6:0]                write_slot,
  input  logic [TILES*ROW_BITS-1:0] row_pixels,
  // bank ports, set s at the s-th slice
  output logic [1:0]                bank_enable,
  output logic [1:0]                bank_write,
  output logic [15:0]               bank_address,
  output logic [2*LINE_BITS-1:0]    bank_write_data,
  input  logic [2*LINE_BITS-1:0]    bank_read_data,
  // broadcast to the tiles
  output logic [BUS_BITS-1:0]       line_bus
);

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------
  logic write;

  assign write = write_top | write_bottom;

  // A fill write wins over a read in the same cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bank_enable[s] = write | read_enable[s];
      bank_write[s]  = write;
      if (write) begin
        bank_address[8*s +: 8] = {write_slot, write_bottom};
      end else begin
        bank_address[8*s +: 8] = read_address[8*s +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write data assembly
  // ---------------------------------------------------------------------------
  // Top cycle: set 0 takes quadrant (0,0) and set 1 quadrant (1,0), rows 0-3.
  // Bottom cycle: set 0 takes quadrant (1,1) and set 1 quadrant (0,1), rows 4-7.
  logic [1:0][LINE_BITS-1:0] top_lines;
  logic [1:0][LINE_BITS-1:0] bottom_lines;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int y = 0; y < 4; y++) begin
        top_lines[s][96*y +: 96]    = row_pixels[y*ROW_BITS + 96*s +: 96];
        bottom_lines[s][96*y +: 96] = row_pixels[(4 + y)*ROW_BITS + 96*(1 - s) +: 96];
      end
    end
  end

  // The bottom cycle always follows a top cycle, so each macro keeps its own
  // copy of the data select beside it. One select net would fan out to 768
  // multiplexers along the whole spine.
  logic [1:0][5:0] bottom_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bottom_phase <= '0;
    end else begin
      bottom_phase <= {12{write_top}};
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 6; m++) begin
        if (bottom_phase[s][m]) begin
          bank_write_data[s*LINE_BITS + 64*m +: 64] = bottom_lines[s][64*m +: 64];
        end else begin
          bank_write_data[s*LINE_BITS + 64*m +: 64] = top_lines[s][64*m +: 64];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------
  // The macro output is undefined after a cycle without enable, so each bus
  // register loads only after a read of its own set and holds otherwise.
  logic [1:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_enable & ~{2{write}};
    end
  end

  generate
    if (LINE_READS == 2) begin : g_two_buses
      logic                 bus_a_clk;
      logic                 bus_b_clk;
      logic [LINE_BITS-1:0] bus_a;
      logic [LINE_BITS-1:0] bus_b;

      dss_clock_gate u_bus_a_gate (
        .clk         (clk),
        .enable      (read_done[0]),
        .test_enable (scan_mode),
        .gated_clk   (bus_a_clk)
      );

      dss_clock_gate u_bus_b_gate (
        .clk         (clk),
        .enable      (read_done[1]),
        .test_enable (scan_mode),
        .gated_clk   (bus_b_clk)
      );

      always_ff @(posedge bus_a_clk) begin
        bus_a <= bank_read_data[LINE_BITS-1:0];
      end

      always_ff @(posedge bus_b_clk) begin
        bus_b <= bank_read_data[2*LINE_BITS-1:LINE_BITS];
      end

      assign line_bus = {bus_b, bus_a};
    end else begin : g_one_bus
      logic bus_clk;

      dss_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (|read_done),
        .test_enable (scan_mode),
        .gated_clk   (bus_clk)
      );

      // One set is read per cycle with a single bus
      always_ff @(posedge bus_clk) begin
        if (read_done[1]) begin
          line_bus <= bank_read_data[2*LINE_BITS-1:LINE_BITS];
        end else begin
          line_bus <= bank_read_data[LINE_BITS-1:0];
        end
      end
    end
  endgenerate

endmodule
