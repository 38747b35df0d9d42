// Page memory model
`timescale 1ns/1ps

module jbd_tb_page_memory #(
  parameter int DEPTH_BITS = 18,
  parameter int READ_LIMIT = 16
) (
  input  logic clk,
  input  logic enable,

  // read request
  input  logic rreq_valid,
  output logic rreq_ready,
  input  logic [27:0] rreq_addr,

  // read data
  output logic rdata_valid,
  input  logic rdata_ready,
  output logic [127:0] rdata,

  // write
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [27:0] wr_addr,
  input  logic [127:0] wr_data,

  // status
  output int outstanding,
  output logic error
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  typedef struct packed {
    logic [127:0] data;
    logic [63:0] due;
    logic [27:0] address;
  } read_entry_t;

  logic [127:0] memory [DEPTH];
  logic [127:0] initial_image [DEPTH];
  logic [127:0] expected_image [DEPTH];
  logic [127:0] probe_image [DEPTH];
  int expected_words;

  read_entry_t pending [$];
  longint cycle;
  longint reads_accepted;
  longint writes_accepted;
  int peak_outstanding;

  // channel settings
  int latency = 8;
  int latency_spread = 0;
  int rreq_stall_mode = 0;
  int wr_stall_mode = 0;
  int rdata_stall_mode = 0;
  int rreq_stall_count;
  int wr_stall_count;
  int rdata_stall_count;

  initial begin
    rreq_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata = '0;
    wr_ready = 1'b0;
    outstanding = 0;
    error = 1'b0;
    cycle = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    peak_outstanding = 0;
    rreq_stall_count = 0;
    wr_stall_count = 0;
    rdata_stall_count = 0;
    expected_words = 0;
  end

  // Set latency and stall modes
  task automatic configure(input int read_latency, input int rreq_mode, input int wr_mode,
                           input int rdata_mode);
    latency = (read_latency < 1) ? 1 : read_latency;
    rreq_stall_mode = rreq_mode;
    wr_stall_mode = wr_mode;
    rdata_stall_mode = rdata_mode;
  endtask

  // Draw each read latency from low to high
  // Data still returns in request order, so a short draw waits behind a longer one.
  task automatic configure_latency_range(input int low, input int high);
    latency = (low < 1) ? 1 : low;
    latency_spread = (high > latency) ? high - latency : 0;
  endtask

  // Draw the next stall length
  // Mode 0 never stalls, 1 drops for a few cycles, 2 holds off for tens of cycles,
  // 3 holds off for hundreds of cycles between short random drops.
  function automatic int next_stall(input int mode);
    int length;
    length = 0;
    case (mode)
      1: begin
        if ($urandom_range(7, 0) == 0) length = $urandom_range(4, 1);
      end
      2: begin
        if ($urandom_range(63, 0) == 0) length = $urandom_range(80, 20);
        else if ($urandom_range(9, 0) == 0) length = $urandom_range(3, 1);
      end
      3: begin
        if ($urandom_range(299, 0) == 0) length = $urandom_range(400, 100);
        else if ($urandom_range(5, 0) == 0) length = $urandom_range(6, 1);
      end
      default: length = 0;
    endcase
    return length;
  endfunction

  // Flag a protocol error
  task automatic report(input string message);
    $display("[%t] page memory: %s", $realtime, message);
    error = 1'b1;
  endtask

  // Load the page images
  task automatic load(input string init_path, input string expect_path);
    int top;
    for (int i = 0; i < DEPTH; i++) begin
      initial_image[i] = '0;
      expected_image[i] = '0;
      probe_image[i] = '1;
    end
    $readmemh(init_path, initial_image);
    $readmemh(expect_path, expected_image);
    $readmemh(expect_path, probe_image);

    // A word that the expected image holds loads the same into both copies.
    top = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (expected_image[i] == probe_image[i]) top = i + 1;
    end
    expected_words = top;
    peak_outstanding = 0;
    for (int i = top; i < DEPTH; i++) begin
      expected_image[i] = initial_image[i];
    end
    restore();
  endtask

  // Return the page to its initial image
  task automatic restore();
    for (int i = 0; i < DEPTH; i++) begin
      memory[i] = initial_image[i];
    end
  endtask

  // Compare the page with the expected image
  task automatic compare(input logic [27:0] base, input int stride, output int mismatches);
    logic [127:0] difference;
    longint offset;
    longint row_words;
    longint first_pixel;
    mismatches = 0;
    row_words = longint'(stride);
    for (int i = 0; i < DEPTH; i++) begin
      if (memory[i] != expected_image[i]) begin
        mismatches++;
        if (mismatches <= 6) begin
          difference = memory[i] ^ expected_image[i];
          first_pixel = 0;
          for (int b = 127; b >= 0; b--) begin
            if (difference[b]) first_pixel = longint'(b);
          end
          offset = longint'(i) - longint'(base);
          if (row_words > 0 && offset >= 0) begin
            $display("  word 0x%07h (row %0d, x %0d): %0d bits differ, first at x %0d",
                     i, offset / row_words, (offset % row_words) * 128, $countones(difference),
                     (offset % row_words) * 128 + first_pixel);
          end else begin
            $display("  word 0x%07h: %0d bits differ, first at bit %0d", i,
                     $countones(difference), first_pixel);
          end
          $display("    read     %032h", memory[i]);
          $display("    expected %032h", expected_image[i]);
        end
      end
    end
  endtask

  // Serve the port
  always @(posedge clk) begin
    read_entry_t entry;
    cycle = cycle + 1;

    // A read and a write of one word are never outstanding together.
    if (enable && wr_valid) begin
      foreach (pending[i]) begin
        if (pending[i].address == wr_addr) begin
          report($sformatf("write of 0x%07h offered while a read of it is outstanding",
                           wr_addr));
        end
      end
      if (rreq_valid && rreq_addr == wr_addr) begin
        report($sformatf("read of 0x%07h offered while its write is offered", wr_addr));
      end
    end

    // apply the accepted write
    if (wr_valid && wr_ready) begin
      writes_accepted++;
      if (wr_addr >= 28'(DEPTH)) begin
        report($sformatf("write to 0x%07h beyond the modelled page", wr_addr));
      end else begin
        memory[wr_addr[DEPTH_BITS-1:0]] = wr_data;
      end
    end

    // take the accepted read
    if (rreq_valid && rreq_ready) begin
      reads_accepted++;
      entry.due = 64'(cycle + latency);
      if (latency_spread > 0) entry.due += 64'($urandom_range(latency_spread, 0));
      entry.address = rreq_addr;
      if (rreq_addr >= 28'(DEPTH)) begin
        report($sformatf("read of 0x%07h beyond the modelled page", rreq_addr));
        entry.data = '0;
      end else begin
        entry.data = memory[rreq_addr[DEPTH_BITS-1:0]];
      end
      pending.push_back(entry);
      if (pending.size() > READ_LIMIT) begin
        report($sformatf("%0d reads outstanding, limit %0d", pending.size(), READ_LIMIT));
      end
      if (pending.size() > peak_outstanding) peak_outstanding = pending.size();
    end

    // retire the returned data
    if (rdata_valid && rdata_ready) begin
      void'(pending.pop_front());
    end

    // present the next data
    if (!(rdata_valid && !rdata_ready)) begin
      if (rdata_stall_count > 0) begin
        rdata_stall_count--;
        rdata_valid <= 1'b0;
      end else if (pending.size() > 0 && longint'(pending[0].due) <= cycle) begin
        rdata_valid <= 1'b1;
        rdata <= pending[0].data;
        rdata_stall_count = next_stall(rdata_stall_mode);
      end else begin
        rdata_valid <= 1'b0;
        rdata_stall_count = next_stall(rdata_stall_mode);
      end
    end
    outstanding <= pending.size();

    // Draw the ready signals. Nothing is taken while the port is held off, so the
    // outputs of a design that has not yet seen its reset never reach the page.
    if (!enable) begin
      rreq_ready <= 1'b0;
    end else if (rreq_stall_count > 0) begin
      rreq_stall_count--;
      rreq_ready <= 1'b0;
    end else begin
      rreq_stall_count = next_stall(rreq_stall_mode);
      rreq_ready <= (rreq_stall_count == 0);
    end
    if (!enable) begin
      wr_ready <= 1'b0;
    end else if (wr_stall_count > 0) begin
      wr_stall_count--;
      wr_ready <= 1'b0;
    end else begin
      wr_stall_count = next_stall(wr_stall_mode);
      wr_ready <= (wr_stall_count == 0);
    end
  end

endmodule
