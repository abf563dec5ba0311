// Harz-TSP chip testbench

`timescale 1ns / 1ps

module harz_tsp_tb;

  // Chip pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic bst_clk = 1'b0;
  logic bst_valid = 1'b0;
  logic bst_frame = 1'b0;
  logic [7:0] bst_data = 8'h00;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  wire spi_miso;
  wire dac_clk;
  wire [15:0] dac_i;
  wire [15:0] dac_q;
  wire [2:0] scan_out;

  harz_tsp dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .bst_clk   (bst_clk),
    .bst_valid (bst_valid),
    .bst_frame (bst_frame),
    .bst_data  (bst_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .dac_clk   (dac_clk),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Host timing
  localparam real BST_HALF_NS = 500.0 / 26.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_CS_HIGH_NS = 200.0;
  localparam real SPI_RESET_WAIT_NS = 250.0;
  localparam int SPI_RESET_WAIT_CYCLES = 32;
  localparam int SPI_SLOT_CYCLES = 394;
  localparam int BURST_WORD_CYCLES = 20;
  localparam int FRAME_CYCLES = 5;
  localparam int BURST_RESET_EDGES = 4;
  localparam real RESET_MIN_NS = 200.0;
  localparam real DRIVE_FRACTION = 0.3;
  localparam longint EDGE_GUARD_PS = 500;

  // Pin checks
  localparam real DAC_SETUP_NS = 3.0;
  localparam real DAC_HOLD_NS = 1.5;
  localparam logic [31:0] DAC_ZERO = 32'h8000_8000;
  localparam int GAP_ZEROS = 4;
  localparam int ERROR_LIMIT = 40;
  localparam int PROGRESS_SAMPLES = 20000;

  typedef struct {
    byte kind;
    int cycle;
    int line;
    int value[5];
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] other;
    bit has_other;
  } event_t;

  // Run settings and files
  string test_name;
  string stim_path;
  string exp_path;
  real period_ns = 7.692;
  longint half_ps = 3846;
  event_t stimulus[$];
  logic [31:0] expected[$];
  int segment_start[$];
  int segment_length[$];
  byte segment_kind[$];
  int segment_first_cycle[$];
  int segment_last_cycle[$];
  int segment_other[$];
  int segment_doubt[$];

  // Bench state
  int cycle = -1;
  bit restart_count = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  bit out_of_reset = 1'b0;
  realtime reset_rise_time = 0.0;
  int bst_edges = 0;
  bit worker_busy = 1'b0;
  byte worker_kind = "-";
  int spi_count = 0;
  int spi_aborts = 0;
  int read_count = 0;
  int burst_count = 0;
  bit spi_abort = 1'b0;
  bit spi_active = 1'b0;
  realtime spi_free_time = 0.0;
  event_t burst_queue[$];
  int burst_byte = 0;
  logic [31:0] burst_packet = 32'h0;
  bit burst_last_byte = 1'b0;
  int frame_request = 0;
  bit noise_armed = 1'b0;
  bit noise_on = 1'b0;
  logic [31:0] noise_packet = 32'h0;
  int noise_count = 0;
  bit burst_first = 1'b0;
  bit known_armed = 1'b0;
  bit reset_armed = 1'b0;
  bit window_armed = 1'b0;

  // Core clock stops
  bit stop_armed = 1'b0;
  int stop_cycle = 0;
  int stop_periods = 0;
  bit core_stopped = 1'b0;
  bit restart_due = 1'b0;
  int stop_words = 0;
  bit burst_in_stop = 1'b0;
  int burst_line = 0;

  typedef enum {ZEROS, CHECK, GAP, WAIT_RESET, DONE} check_state_t;
  check_state_t state = ZEROS;
  int segment = 0;
  int position = 0;
  int zero_run = 0;
  bit first_fits = 1'b0;
  bit other_fits = 1'b0;
  int matched = 0;
  int mismatched = 0;
  realtime first_checked = 0.0;
  realtime last_checked = 0.0;
  realtime dac_rise_time = 0.0;
  realtime dac_fall_time = 0.0;
  realtime dac_change_time = 0.0;
  bit dac_changed = 1'b0;

  // Run control

  function automatic real half_ns();
    return half_ps / 1000.0;
  endfunction

  function automatic real period();
    return 2.0 * half_ns();
  endfunction

  // Move an asynchronous edge off the core clock's edges, so that no input
  // races core_clk in a zero-delay simulation.
  function automatic real safe_time(real t);
    longint t_ps;
    longint phase;
    t_ps = longint'(t * 1000.0);
    phase = t_ps % half_ps;
    if (phase < EDGE_GUARD_PS)
      t_ps = t_ps + EDGE_GUARD_PS - phase;
    else if (half_ps - phase < EDGE_GUARD_PS)
      t_ps = t_ps + half_ps - phase + EDGE_GUARD_PS;
    return t_ps / 1000.0;
  endfunction

  task automatic wait_until(real t);
    real target;
    target = safe_time(t);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic fail(string text);
    if (finished)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0d] error: %s", cycle, text);
    if (errors == ERROR_LIMIT) begin
      $display("[%0d] error limit reached, stopping", cycle);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d SPI transfers (%0d aborted, %0d reads checked), %0d burst words, %0d DAC samples checked",
             spi_count, spi_aborts, read_count, burst_count, matched + mismatched);
    if (errors == 0) begin
      report_figure();
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core clock
  task automatic core_clock();
    forever begin
      #(half_ns());
      if (!core_clk) begin
        if (restart_count) begin
          cycle = 0;
          restart_count = 1'b0;
        end else if (cycle >= 0) begin
          cycle = cycle + 1;
        end
      end
      core_clk = ~core_clk;
      if (restart_due) begin
        restart_due = 1'b0;
        core_stopped = 1'b0;
        $display("[%0d] core_clk runs again, %0d burst words sent while it was stopped", cycle, stop_words);
      end

      // Hold core_clk low for whole periods, so that its edges stay on the grid that safe_time assumes.
      if (!core_clk && stop_armed && cycle == stop_cycle) begin
        stop_armed = 1'b0;
        core_stopped = 1'b1;
        stop_words = 0;
        $display("[%0d] core_clk stopped for %0d periods", cycle, stop_periods);
        #(stop_periods * period());
        restart_due = 1'b1;
      end
    end
  endtask

  // Burst port clock, 26 MHz free running
  task automatic burst_clock();
    real ideal;
    ideal = 11.1;
    forever begin
      wait_until(ideal);
      bst_clk = ~bst_clk;
      ideal = ideal + BST_HALF_NS;
    end
  endtask

  always @(posedge bst_clk) begin
    if (rst_n)
      bst_edges = bst_edges + 1;
    if (burst_last_byte) begin
      if (burst_in_stop && core_stopped)
        stop_words++;
      else if (burst_in_stop)
        fail($sformatf("burst word of line %0d ends while core_clk runs", burst_line));
      burst_last_byte = 1'b0;
      worker_busy = 1'b0;
    end
  end

  // Wait for the rising edge of cycle c, then step into the cycle.
  task automatic wait_cycle(int c);
    do
      @(posedge core_clk);
    while (cycle < c);
    #(DRIVE_FRACTION * period());
  endtask

  // SPI master, mode 0, one 56-bit transfer
  task automatic spi_transfer(event_t item);
    logic [55:0] frame;
    logic [31:0] got;
    bit read;
    bit aborted;
    real t;
    read = item.kind == "R";
    frame = {read, item.value[0][14:0], 8'h00, item.data};
    got = 32'h0;
    aborted = 1'b0;
    spi_abort = 1'b0;
    spi_active = 1'b1;

    wait_until($realtime);
    t = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      t = t + SPI_HALF_NS;
      wait_until(t);
      if (spi_abort) begin
        aborted = 1'b1;
        break;
      end
      if (read && bit_index >= 24)
        got = {got[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside read data, bit %0d of the transfer at 0x%04h", spi_miso, bit_index,
                       item.value[0]));
      spi_sclk = 1'b1;
      t = t + SPI_HALF_NS;
      wait_until(t);
      if (spi_abort) begin
        aborted = 1'b1;
        break;
      end
      spi_sclk = 1'b0;
      if (bit_index < 55)
        spi_mosi = frame[54 - bit_index];
    end
    if (!aborted) begin
      t = t + SPI_HALF_NS;
      wait_until(t);
      aborted = spi_abort;
    end

    if (!aborted) begin
      spi_cs_n = 1'b1;
      spi_sclk = 1'b0;
      spi_mosi = 1'b0;
      spi_free_time = $realtime + SPI_CS_HIGH_NS;
    end
    spi_count++;
    if (aborted) begin
      spi_aborts++;
      $display("[%0d] SPI %s 0x%04h cut off (line %0d)", cycle, read ? "read" : "write", item.value[0], item.line);
    end else if (read) begin
      read_count++;
      if ((got & item.mask) !== (item.data & item.mask)
          && !(item.has_other && (got & item.mask) === (item.other & item.mask)))
        fail($sformatf("SPI read 0x%04h gave 0x%08h, expected 0x%08h%s (mask 0x%08h, line %0d)", item.value[0], got,
                       item.data, item.has_other ? $sformatf(" or 0x%08h", item.other) : "", item.mask,
                       item.line));
      else if (read_count % 25 == 1)
        $display("[%0d] SPI read 0x%04h = 0x%08h as expected (%0d reads so far)", cycle, item.value[0], got, read_count);
    end
    spi_active = 1'b0;
    spi_abort = 1'b0;
    worker_busy = 1'b0;
  endtask

  // Burst port bytes, driven on the falling edge of bst_clk
  // A packet armed by an N event is sent over and over from the first falling
  // edge with rst_n low until the fourth rising edge after its release. The
  // bytes are placed so that edges 1 to 4 after the release would carry one
  // whole packet. bst_valid is then low for one edge at least.
  task automatic burst_driver();
    forever begin
      @(negedge bst_clk);
      if (noise_armed && !rst_n) begin
        noise_armed = 1'b0;
        noise_on = 1'b1;
        noise_count = 0;
        $display("[%0d] burst bytes sent while rst_n is low", cycle);
      end
      if (noise_on && rst_n && bst_edges >= BURST_RESET_EDGES) begin
        $display("[%0d] burst bytes stopped after %0d bytes, on bst_clk edge %0d after rst_n", cycle, noise_count,
                 bst_edges);
        noise_on = 1'b0;
        bst_valid = 1'b0;
        bst_data = 8'h00;
      end else if (noise_on) begin
        bst_valid = 1'b1;
        bst_data = noise_packet[31 - 8 * (rst_n ? bst_edges % 4 : noise_count % 4) -: 8];
        noise_count++;
      end else if (burst_byte != 0) begin
        bst_data = burst_packet[31 - 8 * burst_byte -: 8];
        burst_byte = (burst_byte + 1) % 4;
        if (burst_byte == 0)
          burst_last_byte = 1'b1;
      end else if (burst_queue.size() != 0 && rst_n && bst_edges >= BURST_RESET_EDGES) begin
        event_t item;
        item = burst_queue.pop_front();
        burst_in_stop = item.kind == "Q";
        burst_line = item.line;
        burst_packet = {item.value[0][2:0], item.value[1][0], 1'b0, item.value[2][2:0],
                        3'b000, item.value[3][4:0], item.data[15:0]};
        bst_valid = 1'b1;
        bst_data = burst_packet[31:24];
        burst_byte = 1;
        burst_count++;
        if (burst_first) begin
          $display("[%0d] first burst byte after rst_n, on bst_clk edge %0d", cycle, bst_edges + 1);
          burst_first = 1'b0;
        end
        if (burst_count % 256 == 0)
          $display("[%0d] %0d burst words sent", cycle, burst_count);
      end else begin
        bst_valid = 1'b0;
        bst_data = 8'h00;
      end

      if (frame_request == 1 && rst_n && bst_edges >= BURST_RESET_EDGES && !noise_on) begin
        bst_frame = 1'b1;
        frame_request = 2;
      end else if (frame_request == 2) begin
        bst_frame = 1'b0;
        frame_request = 0;
        worker_busy = 1'b0;
      end
    end
  endtask

  // Reset pulse on rst_n; the host's own SPI transfer and burst packet are cut
  // off with it unless keep is set.
  task automatic apply_reset(real length_ns, bit keep, bit first);
    real rise;
    real fall;
    if (!keep && spi_active) begin
      spi_abort = 1'b1;
      spi_cs_n = 1'b1;
      spi_sclk = 1'b0;
      spi_mosi = 1'b0;
      spi_free_time = $realtime + SPI_CS_HIGH_NS;
    end
    if (worker_kind == "B" || worker_kind == "F") begin
      burst_queue.delete();
      burst_byte = 0;
      burst_last_byte = 1'b0;
      bst_valid = 1'b0;
      bst_data = 8'h00;
      frame_request = 0;
      bst_frame = 1'b0;
      worker_busy = 1'b0;
    end

    window_armed = 1'b0;
    rst_n = 1'b0;
    fall = $realtime;
    out_of_reset = 1'b0;
    if (!first)
      reset_asserted();
    rise = $realtime + length_ns;
    wait_until(rise);
    rst_n = 1'b1;
    bst_edges = 0;
    burst_first = 1'b1;
    reset_rise_time = $realtime;
    restart_count = 1'b1;
    @(posedge core_clk);
    out_of_reset = 1'b1;
    known_armed = 1'b1;
    $display("[%0d] rst_n released after %0.1f ns low", cycle, reset_rise_time - fall);
  endtask

  // Event replay
  task automatic replay();
    int next_free;
    next_free = 0;
    foreach (stimulus[n]) begin
      event_t item;
      int start;
      item = stimulus[n];
      start = item.cycle > next_free ? item.cycle : next_free;
      case (item.kind)
        "W", "R": begin
          wait (!worker_busy);
          wait_cycle(start);
          if ($realtime < spi_free_time || $realtime < reset_rise_time + SPI_RESET_WAIT_NS) begin
            real ready;
            ready = spi_free_time > reset_rise_time + SPI_RESET_WAIT_NS ? spi_free_time
                                                                     : reset_rise_time + SPI_RESET_WAIT_NS;
            $display("[%0d] SPI transfer (line %0d) held until %0.1f ns", cycle, item.line, ready);
            wait_until(ready);
          end
          if (cycle <= SPI_RESET_WAIT_CYCLES + 2)
            $display("[%0d] SPI %s 0x%04h starts %0.1f ns after rst_n rose", cycle, item.kind == "R" ? "read" : "write",
                     item.value[0], $realtime - reset_rise_time);
          worker_busy = 1'b1;
          worker_kind = "W";
          fork
            begin
              event_t job = item;
              spi_transfer(job);
            end
          join_none
          next_free = start + SPI_SLOT_CYCLES;
        end
        "B": begin
          wait (!worker_busy);
          wait_cycle(start);
          worker_busy = 1'b1;
          worker_kind = "B";
          burst_queue.push_back(item);
          next_free = start + BURST_WORD_CYCLES;
        end
        "F": begin
          wait (!worker_busy);
          wait_cycle(start);
          $display("[%0d] bst_frame pulse", cycle);
          worker_busy = 1'b1;
          worker_kind = "F";
          frame_request = 1;
          next_free = start + FRAME_CYCLES;
        end
        "C": begin
          wait_cycle(item.cycle);
          if (spi_active) begin
            $display("[%0d] spi_cs_n raised for %0d ns in the middle of a transfer", cycle, item.value[0]);
            spi_abort = 1'b1;
            spi_cs_n = 1'b1;
            spi_sclk = 1'b0;
            spi_mosi = 1'b0;
            spi_free_time = $realtime + item.value[0];
            worker_busy = 1'b0;
          end else begin
            fail($sformatf("line %0d: no SPI transfer to cut off in cycle %0d", item.line, item.cycle));
          end
        end
        "Q": begin
          wait (!worker_busy);
          worker_busy = 1'b1;
          worker_kind = "B";
          burst_queue.push_back(item);
        end
        "K": begin
          wait_cycle(item.cycle);
          if (cycle != item.cycle)
            fail($sformatf("line %0d: core_clk stop for cycle %0d taken in cycle %0d", item.line, item.cycle, cycle));
          stop_cycle = cycle;
          stop_periods = item.value[0];
          stop_armed = 1'b1;
          if (item.value[1] != 0) begin
            if (item.value[2] + item.value[3] > half_ns() + item.value[0] * period() - 100.0)
              fail($sformatf("line %0d: rst_n rises less than 100 ns before core_clk runs again", item.line));
            next_free = 0;
            fork
              begin
                event_t job = item;
                wait (core_stopped);
                #(job.value[2]);
                $display("[%0d] rst_n asserted for %0d ns while core_clk is stopped", cycle, job.value[3]);
                apply_reset(job.value[3], 1'b0, 1'b0);
              end
            join_none
          end
        end
        "N": begin
          noise_packet = {item.value[0][2:0], item.value[1][0], 1'b0, item.value[2][2:0],
                          3'b000, item.value[3][4:0], item.data[15:0]};
          noise_armed = 1'b1;
        end
        "X": begin
          wait_cycle(item.cycle);
          if (item.value[1] != 0)
            $display("[%0d] rst_n asserted for %0d ns, host SPI transfer kept running", cycle, item.value[0]);
          else
            $display("[%0d] rst_n asserted for %0d ns", cycle, item.value[0]);
          apply_reset(item.value[0], item.value[1] != 0, 1'b0);
          next_free = 0;
        end
        "E": begin
          wait_cycle(item.cycle);
          wait (!worker_busy);
          end_checks();
          finish_run();
          return;
        end
        default: ;
      endcase
    end
    fail("stimulus ended without an E line");
    finish_run();
  endtask

  // Stimulus and expected samples

  // Check that a line holds exactly the given fields, d for a decimal and h
  // for a hexadecimal number.
  function automatic bit fields_fit(string text, string kinds);
    int count;
    bit in_word;
    count = 0;
    in_word = 1'b0;
    for (int k = 0; k < text.len(); k++) begin
      byte character;
      character = text.getc(k);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        in_word = 1'b0;
      end else begin
        if (!in_word) begin
          count++;
          in_word = 1'b1;
        end
        if (count > kinds.len())
          return 1'b0;
        if (!(character inside {["0":"9"]}
              || (kinds.getc(count - 1) == "h" && character inside {["a":"f"], ["A":"F"]})))
          return 1'b0;
      end
    end
    return count == kinds.len();
  endfunction

  task automatic load_stimulus();
    int fd;
    string line;
    int line_number;
    fd = $fopen(stim_path, "r");
    if (fd == 0) begin
      $display("error: cannot open %s", stim_path);
      $display("BENCH FAIL");
      $finish;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      event_t item;
      int fields;
      int a, b, c, d, e;
      logic [31:0] x, y, z, w;
      line_number++;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      item.kind = line.getc(0);
      item.line = line_number;
      item.data = 32'h0;
      item.mask = 32'hffff_ffff;
      item.other = 32'h0;
      item.has_other = 1'b0;
      for (int k = 0; k < 5; k++)
        item.value[k] = 0;
      line = line.substr(1, line.len() - 1);
      case (item.kind)
        "W", "R": begin
          fields = $sscanf(line, "%d %h %h %h %h", a, x, y, z, w);
          item.cycle = a;
          item.value[0] = int'(x);
          item.data = y;
          if (fields >= 4)
            item.mask = z;
          if (fields == 5) begin
            item.other = w;
            item.has_other = 1'b1;
          end
        end
        "B", "N": begin
          fields = $sscanf(line, "%d %d %d %d %d %h", a, b, c, d, e, x);
          item.cycle = a;
          item.value[0] = b;
          item.value[1] = c;
          item.value[2] = d;
          item.value[3] = e;
          item.data = x;
        end
        "Q": begin
          fields = $sscanf(line, "%d %d %d %d %h", b, c, d, e, x);
          item.cycle = 0;
          item.value[0] = b;
          item.value[1] = c;
          item.value[2] = d;
          item.value[3] = e;
          item.data = x;
          if (!fields_fit(line, "ddddh")) begin
            $display("error: %s line %0d: a Q line takes carrier, parity, timeslot, word and data", stim_path,
                     line_number);
            errors++;
            item.kind = "-";
          end
        end
        "K": begin
          fields = fields_fit(line, "dddd") ? $sscanf(line, "%d %d %d %d", a, b, c, d) : $sscanf(line, "%d %d", a, b);
          item.cycle = a;
          item.value[0] = b;
          item.value[1] = fields == 4;
          item.value[2] = c;
          item.value[3] = d;
          if (!(fields_fit(line, "dd") || fields_fit(line, "dddd")) || b < 1 || (fields == 4 && d < 1)) begin
            $display("error: %s line %0d: a K line takes a cycle and periods, and may add the reset's start and length",
                     stim_path, line_number);
            errors++;
            item.kind = "-";
          end
        end
        "X": begin
          fields = $sscanf(line, "%d %d %d", a, b, c);
          item.cycle = a;
          item.value[0] = b;
          item.value[1] = fields == 3 ? c : 0;
        end
        "C": begin
          fields = $sscanf(line, "%d %d", a, b);
          item.cycle = a;
          item.value[0] = b;
        end
        "F", "E": begin
          fields = $sscanf(line, "%d", a);
          item.cycle = a;
        end
        default: begin
          $display("error: %s line %0d: unknown event", stim_path, line_number);
          fields = 0;
          errors++;
        end
      endcase
      stimulus.push_back(item);
    end
    $fclose(fd);
  endtask

  task automatic load_expected();
    int fd;
    string line;
    fd = $fopen(exp_path, "r");
    if (fd == 0) begin
      $display("error: cannot open %s", exp_path);
      $display("BENCH FAIL");
      $finish;
    end
    open_segment("0");
    while ($fgets(line, fd) != 0) begin
      logic [15:0] i_code, q_code;
      int first, last;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      if (line.getc(0) == "S" || line.getc(0) == "R") begin
        close_segment();
        open_segment(line.getc(0));
        continue;
      end
      if (line.getc(0) == "T") begin
        line = line.substr(1, line.len() - 1);
        if ($sscanf(line, "%d %d", first, last) == 2) begin
          segment_first_cycle[segment_first_cycle.size() - 1] = first;
          segment_last_cycle[segment_last_cycle.size() - 1] = last;
        end
        continue;
      end
      if (line.getc(0) == "O") begin
        close_segment();
        segment_other[segment_other.size() - 1] = expected.size();
        continue;
      end
      if (line.getc(0) == "D") begin
        if (segment_other[segment_other.size() - 1] < 0)
          segment_doubt[segment_doubt.size() - 1] = expected.size() - segment_start[segment_start.size() - 1];
        continue;
      end
      if ($sscanf(line, "%h %h", i_code, q_code) == 2)
        expected.push_back({i_code, q_code});
    end
    close_segment();
    $fclose(fd);

    // Every segment with samples needs the cycle of its first one
    foreach (segment_length[n])
      if (segment_length[n] != 0 && segment_first_cycle[n] < 0) begin
        $display("error: %s: segment %0d has no T line", exp_path, n);
        $display("BENCH FAIL");
        $finish;
      end
  endtask

  function automatic void open_segment(byte kind);
    segment_start.push_back(expected.size());
    segment_kind.push_back(kind);
    segment_first_cycle.push_back(-1);
    segment_last_cycle.push_back(-1);
    segment_other.push_back(-1);
    segment_doubt.push_back(-1);
  endfunction

  // A segment may list a second set of samples after an O line, which the
  // output may follow in place of the first.
  function automatic void close_segment();
    int last;
    last = segment_start.size() - 1;
    if (segment_other[last] < 0)
      segment_length.push_back(expected.size() - segment_start[last]);
    else if (expected.size() - segment_other[last] != segment_length[last]) begin
      $display("error: %s: segment %0d has %0d samples after its O line, not %0d", exp_path, last,
               expected.size() - segment_other[last], segment_length[last]);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // DAC sample check

  function automatic bit is_zero(logic [31:0] sample);
    return sample === DAC_ZERO;
  endfunction

  task automatic compare(logic [31:0] sample);
    logic [31:0] want;
    logic [31:0] other;
    want = expected[segment_start[segment] + position];
    other = segment_other[segment] < 0 ? want : expected[segment_other[segment] + position];
    first_fits = first_fits && sample === want;
    other_fits = other_fits && sample === other;
    if (first_fits || other_fits) begin
      matched++;
    end else begin
      mismatched++;
      fail($sformatf("segment %0d sample %0d: dac_i %04h dac_q %04h, expected %04h %04h%s", segment, position,
                     sample[31:16], sample[15:0], want[31:16], want[15:0],
                     other === want ? "" : $sformatf(" or %04h %04h", other[31:16], other[15:0])));
      first_fits = 1'b1;
      other_fits = 1'b1;
    end
    if (matched + mismatched == 1)
      first_checked = $realtime;
    last_checked = $realtime;
    position++;
    if (position % PROGRESS_SAMPLES == 0)
      $display("[%0d] segment %0d: %0d of %0d samples checked", cycle, segment, position, segment_length[segment]);
    if (position == segment_length[segment])
      end_segment();
  endtask

  task automatic end_segment();
    if (segment_other[segment] >= 0)
      $display("[%0d] segment %0d done, %0d samples, which follow its %s samples", cycle, segment, position,
               string'(first_fits ? "first" : "second"));
    else
      $display("[%0d] segment %0d done, %0d samples", cycle, segment, position);
    if (segment + 1 >= segment_start.size())
      state = DONE;
    else if (segment_kind[segment + 1] == "R")
      state = WAIT_RESET;
    else begin
      segment++;
      state = GAP;
      zero_run = 0;
    end
  endtask

  // The first nonzero sample must reach the pins in the cycle that the model
  // gives, or within the crossing's one cycle of doubt after a bst_frame.
  // Samples after a D line reach the pins before the segment ends only if
  // the segment starts in its first cycle, so only then are they compared.
  task automatic align(logic [31:0] sample);
    $display("[%0d] segment %0d: aligned on the first nonzero sample %04h %04h", cycle, segment, sample[31:16],
             sample[15:0]);
    if (cycle < segment_first_cycle[segment] || cycle > segment_last_cycle[segment])
      fail($sformatf("segment %0d starts at the DAC pins in cycle %0d, expected %0d to %0d", segment, cycle,
                     segment_first_cycle[segment], segment_last_cycle[segment]));
    if (segment_doubt[segment] >= 0 && cycle != segment_first_cycle[segment]) begin
      $display("[%0d] segment %0d: starts late, its last %0d samples are left out", cycle, segment,
               segment_length[segment] - segment_doubt[segment]);
      segment_length[segment] = segment_doubt[segment];
    end
    position = 0;
    first_fits = 1'b1;
    other_fits = 1'b1;
    state = CHECK;
    compare(sample);
  endtask

  task automatic check_sample(logic [31:0] sample);
    case (state)
      ZEROS: begin
        if (!is_zero(sample)) begin
          if (segment_length[segment] == 0)
            fail($sformatf("dac output %04h %04h where segment %0d expects none", sample[31:16], sample[15:0], segment));
          else
            align(sample);
        end
      end
      CHECK: compare(sample);
      GAP: begin
        if (is_zero(sample))
          zero_run++;
        else if (zero_run >= GAP_ZEROS)
          align(sample);
        else
          zero_run = 0;
      end
      default: ;
    endcase
  endtask

  task automatic reset_asserted();
    case (state)
      WAIT_RESET: begin
        segment++;
        state = ZEROS;
      end
      ZEROS: begin
        if (segment_length[segment] != 0)
          fail($sformatf("rst_n asserted before segment %0d began", segment));
        else if (segment + 1 < segment_start.size() && segment_kind[segment + 1] == "R")
          segment++;
        else
          fail("rst_n asserted but the expected samples have no further reset segment");
      end
      CHECK, GAP:
        fail($sformatf("rst_n asserted in segment %0d after %0d of %0d samples", segment, position,
                       segment_length[segment]));
      DONE: fail("rst_n asserted but the expected samples have no further reset segment");
      default: ;
    endcase
  endtask

  task automatic end_checks();
    if (state == CHECK || state == GAP)
      fail($sformatf("run ended in segment %0d after %0d of %0d samples", segment, position, segment_length[segment]));
    else if (state == ZEROS && segment_length[segment] != 0)
      fail($sformatf("run ended before segment %0d began", segment));
    else if (state == WAIT_RESET || segment + 1 < segment_start.size())
      fail("run ended with expected segments left");
  endtask

  task automatic report_figure();
    if (segment_start.size() == 1 && matched > 1 && mismatched == 0) begin
      $display("FIGURE output_msps %0.4f", (matched - 1) / ((last_checked - first_checked) / 1000.0));
      $display("FIGURE checked_from_ns %0.1f", first_checked);
      $display("FIGURE checked_to_ns %0.1f", last_checked);
    end
  endtask

  always @(posedge dac_clk) begin
    if (out_of_reset && rst_n && !finished)
      check_sample({dac_i, dac_q});
  end

  // DAC data may change only where dac_clk falls, outside the window of
  // 3.0 ns before to 1.5 ns after its rising edge.
  always @(negedge rst_n) window_armed = 1'b0;

  always @(posedge core_clk) begin
    if (out_of_reset && rst_n && cycle >= 4 && !window_armed) begin
      window_armed = 1'b1;
      dac_changed = 1'b0;
    end
  end

  always @(negedge dac_clk) dac_fall_time = $realtime;

  always @(posedge dac_clk) begin
    if (window_armed && dac_changed) begin
      if (dac_change_time != dac_fall_time)
        fail($sformatf("DAC data changed at %0.3f ns, not where dac_clk fell (%0.3f ns)", dac_change_time,
                       dac_fall_time));
      if ($realtime - dac_change_time < DAC_SETUP_NS)
        fail($sformatf("DAC data changed %0.3f ns before dac_clk rose", $realtime - dac_change_time));
    end
    dac_changed = 1'b0;
    dac_rise_time = $realtime;
  end

  always @(dac_i or dac_q) begin
    if (window_armed && $realtime - dac_rise_time < DAC_HOLD_NS)
      fail($sformatf("DAC data changed %0.3f ns after dac_clk rose", $realtime - dac_rise_time));
    dac_change_time = $realtime;
    dac_changed = 1'b1;
  end

  // Outputs during reset
  // The checks start after the first core_clk edge in the first reset. A
  // register whose reset is already low at time 0 sees no falling edge in
  // simulation, and takes its reset value only at that clock edge.
  always @(core_clk) begin
    if (reset_armed && !rst_n && (dac_i !== 16'h8000 || dac_q !== 16'h8000 || dac_clk !== 1'b0))
      fail($sformatf("rst_n is low, but dac_clk is %b, dac_i %h and dac_q %h", dac_clk, dac_i, dac_q));
    if (reset_armed && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_cs_n is high, but spi_miso is %b", spi_miso));
    if (!rst_n)
      reset_armed = 1'b1;
  end

  // core_clk gives no edge in a reset while it is stopped, so check the pins as rst_n rises.
  always @(posedge rst_n) begin
    if (core_stopped && (dac_i !== 16'h8000 || dac_q !== 16'h8000 || dac_clk !== 1'b0))
      fail($sformatf("rst_n is low, but dac_clk is %b, dac_i %h and dac_q %h", dac_clk, dac_i, dac_q));
    if (core_stopped && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_cs_n is high, but spi_miso is %b", spi_miso));
  end

  // No control output is unknown once the first reset has ended

  always @(negedge core_clk) begin
    if (known_armed && $isunknown({spi_miso, dac_clk, dac_i, dac_q}))
      fail($sformatf("unknown control output: spi_miso %b dac_clk %b dac_i %h dac_q %h", spi_miso, dac_clk, dac_i,
                     dac_q));
  end

  // Watchdog
  task automatic watchdog();
    longint budget;
    budget = 20000;
    foreach (stimulus[n])
      if (stimulus[n].kind == "X" || stimulus[n].kind == "E")
        budget = budget + longint'(stimulus[n].cycle) + 64;
      else if (stimulus[n].kind == "K")
        budget = budget + longint'(stimulus[n].value[0])
                 + (stimulus[n].value[1] != 0 ? longint'(stimulus[n].cycle) + 64 : 0);
    #(budget * period());
    fail($sformatf("watchdog: no verdict after %0d cycles", budget));
    finish_run();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("error: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", period_ns))
      half_ps = longint'(period_ns * 500.0);
    stim_path = {"tests/cases/", test_name, ".stim"};
    exp_path = {"tests/cases/", test_name, ".exp"};
    void'($value$plusargs("stim=%s", stim_path));
    void'($value$plusargs("exp=%s", exp_path));
    $display("harz_tsp_tb: test %s, core_clk period %0.3f ns", test_name, period());
    load_stimulus();
    load_expected();
    $display("%0d events from %s, %0d expected samples in %0d segments from %s", stimulus.size(), stim_path,
             expected.size(), segment_start.size(), exp_path);

    fork
      core_clock();
      burst_clock();
      burst_driver();
      watchdog();
    join_none

    // Give every asynchronous reset an edge, then hold rst_n at its minimum.
    #1.0;
    spi_cs_n = 1'b1;
    rst_n = 1'b0;
    #1.0;
    apply_reset(RESET_MIN_NS - 1.0, 1'b0, 1'b1);
    replay();
  end

endmodule
