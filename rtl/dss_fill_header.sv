// ============================================================================
// dss_fill_header.sv   Header store port, writes and read-ahead queue
// ============================================================================

module dss_fill_header (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  // burst start and header queue
  input  logic        start,
  input  logic [7:0]  start_slot,
  input  logic [6:0]  start_count,
  input  logic        first_offered,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  // header port
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [7:0]  hdr_slot,
  input  logic [31:0] hdr_data,
  // header store
  output logic        header_enable,
  output logic        header_write,
  output logic [7:0]  header_address,
  output logic [31:0] header_write_data,
  input  logic [31:0] header_read_data
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic        write_valid;
  logic [7:0]  write_slot;
  logic [31:0] write_data;

  logic        reading;
  logic [7:0]  read_slot;
  logic [6:0]  reads_left;
  logic        read_return;
  logic        read_forward;

  logic [1:0]  queue_valid;
  logic [31:0] queue_data [2];

  logic        read_go;
  logic        write_go;
  logic [7:0]  read_address;
  logic        reading_next;
  logic        room;
  logic [31:0] return_data;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // A read is issued only while its data is sure to find a free queue entry
  // two edges later, counting the read still in flight.
  assign room         = !(queue_valid[1] || (queue_valid[0] && read_return));
  assign read_go      = start || (reading && room);
  assign read_address = start ? start_slot : read_slot;
  assign write_go     = write_valid && !read_go;

  always_comb begin
    if (start) begin
      reading_next = (start_count != 7'd0);
    end else if (read_go && reads_left == 7'd1) begin
      reading_next = 1'b0;
    end else begin
      reading_next = reading;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_return  <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      reading      <= reading_next;
      read_return  <= read_go;
      read_forward <= read_go && write_valid && (write_slot == read_address);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot  <= start_slot + 8'd1;
      reads_left <= start_count;
    end else if (read_go) begin
      read_slot  <= read_slot + 8'd1;
      reads_left <= reads_left - 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Header writes
  // ---------------------------------------------------------------------------
  // The write register is free whenever hdr_ready is high, because no read
  // can be issued in such a cycle and a waiting write always goes then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      hdr_ready   <= 1'b0;
    end else begin
      write_valid <= (hdr_valid && hdr_ready) || (write_valid && !write_go);
      hdr_ready   <= core_ready && !reading_next && !start && !first_offered;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_ready) begin
      write_slot <= hdr_slot;
      write_data <= hdr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Store port
  // ---------------------------------------------------------------------------
  assign header_enable     = read_go || write_go;
  assign header_write      = write_go;
  assign header_address    = read_go ? read_address : write_slot;
  assign header_write_data = write_data;

  // ---------------------------------------------------------------------------
  // Read-ahead queue
  // ---------------------------------------------------------------------------
  // A read that hits the waiting write takes the write data.
  assign return_data = read_forward ? write_data : header_read_data;
  assign head_valid  = queue_valid[0];
  assign head_data   = queue_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else if (pop) begin
      queue_valid <= {1'b0, queue_valid[1]} | {queue_valid[1] && read_return, !queue_valid[1] && read_return};
    end else begin
      queue_valid <= queue_valid | {queue_valid[0] && read_return, !queue_valid[0] && read_return};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_data[0] <= queue_valid[1] ? queue_data[1] : return_data;
      queue_data[1] <= return_data;
    end else if (read_return) begin
      if (queue_valid[0]) begin
        queue_data[1] <= return_data;
      end else begin
        queue_data[0] <= return_data;
      end
    end
  end

endmodule
