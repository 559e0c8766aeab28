// Englewood-CHOL top-level testbench

module chol_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import chol_pkg::*;

  // limits and lengths
  localparam int LINE_DEPTH = 1 << 17;
  localparam int RESET_CYCLES = 8;
  localparam int SOLVE_RESET_START = 200;
  // Outputs must be quiet from the sixth rising edge of a reset on, and the block may
  // still accept or offer a beat at the edges before it.
  localparam int RESET_EFFECT = 6;
  // Rising edge after a CONFIG header's transfer at which done and error must be sampled low.
  localparam longint CONFIG_CLEAR = 3;
  // Latest edge after a faulting beat for the rise of error, and the edges after it at which
  // s_axis_tready may still be high, for faults 1, 2, 3 and 5 and for fault 4.
  localparam longint ERROR_RISE = 4;
  localparam longint ERROR_RISE_DESCRIPTOR = 8;
  localparam int READY_AFTER_FAULT = 1;
  localparam int READY_AFTER_DESCRIPTOR = 8;
  localparam int FAULT_DESCRIPTOR = 4;
  localparam int CLEAR_CYCLES = 128;
  localparam int DRAIN_CYCLES = 400;
  localparam longint STALL_LIMIT = 40000;
  localparam longint GROUP_STALL_LIMIT = 5000;
  localparam int GROUP_DEPTH = 1024;

  // case file flags
  localparam logic [3:0] FLAG_LAST = 4'd1;
  localparam logic [3:0] FLAG_PAUSE = 4'd2;
  localparam logic [3:0] FLAG_STATUS = 4'd4;
  localparam logic [3:0] FLAG_END = 4'd8;

  typedef enum int {
    DRIVE_OFF,
    DRIVE_CASE,
    DRIVE_JUNK
  } drive_mode_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         done;
  logic         error;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  chol dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .done           (done),
    .error          (error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string case_name;
  string then_name;
  string case_dir;
  string reset_test;
  int    seed;
  int    gaps;
  int    hold;
  longint timeout_cycles;
  real   period_ns;

  // case lines
  logic [131:0] in_lines [LINE_DEPTH];
  logic [131:0] out_lines [LINE_DEPTH];
  int in_count;
  int out_count;
  int first_job_beats;

  // bench state shared by the driver, the monitor and the sequence
  drive_mode_t drive_mode;
  bit     checking;
  bit     force_offer;
  bit     failed;
  bit     input_taken;
  int     in_pointer;
  int     out_pointer;
  int     beats_seen;
  int     reset_edges;
  int     release_edges;
  longint cycle;
  longint last_progress;
  int     gap_burst;
  int     hold_burst;
  bit     stall_output;

  // input packet tracking
  bit          in_packet_start;
  logic [3:0]  in_packet_type;
  logic [6:0]  in_packet_index;
  int          jobs_started;
  bit          config_since_rise;
  bit          done_must_fall;
  bit          error_must_fall;
  longint      fall_deadline;
  longint      panel0_end_cycle;
  longint      panel1_end_cycle;
  longint      supernode_cycles;

  // pause groups, each a faulted job, a pause and the job after it
  int     group_count;
  int     group_pause [GROUP_DEPTH];
  int     group_in_end [GROUP_DEPTH];
  int     group_out_end [GROUP_DEPTH];
  int     group;
  int     group_total;
  int     group_failures;
  int     case_failures_before;
  bit     group_recover;
  int     resume_in;
  int     resume_out;
  int     resume_group;
  longint stall_limit;

  // pause timing and the measurements after it
  int     pause_left;
  bit     pause_offer;
  bit     config_due;
  longint beat_cycle;
  longint fault_beat_cycle;
  longint config_offer_cycle;
  longint config_cycle;
  longint error_rise_cycle;
  longint error_fall_cycle;
  longint done_cycle;
  bit     ready_counting;
  int     ready_edges;
  int     fault_kind;
  longint rise_limit;
  int     ready_limit;

  // output packet tracking
  int          out_packet_beat;
  logic [6:0]  out_packet_index;
  int          packets_seen;
  logic [1:0]  last_status;

  // stream rule state
  bit           s_stalled;
  logic [128:0] s_stalled_beat;
  bit           m_stalled;
  logic [128:0] m_stalled_beat;
  logic         done_previous;
  logic         error_previous;
  bit           tlast_taken;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic note(string message);
    if (!failed) begin
      $display("%s", message);
    end
  endtask

  // A miss inside a pause group fails that group only, and the sequence resets the block and
  // goes on with the next group, so that one run reports every group.
  task automatic fail(string reason, bit whole_run = 0);
    if (!whole_run && group < group_count && !failed) begin
      if (!group_recover) begin
        group_miss(reason);
      end
      return;
    end
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      $finish;
    end
  endtask

  // cycles from a start to an event, or a dash if either was not seen
  function automatic string since(longint start, longint event_cycle);
    if (start < 0 || event_cycle < 0) begin
      return "-";
    end
    return $sformatf("%0d", event_cycle - start);
  endfunction

  // report a group with its fault number, idle count and measured cycles
  function automatic string group_report();
    logic [131:0] line;
    line = in_lines[group_pause[group]];
    return {$sformatf("REFAULT group %0d fault %0d (interface fault %0d) idle %0d: ",
                      group, line[63:48], line[71:64], line[15:0]),
            $sformatf("error rose %s cycles after the faulting beat, ", since(fault_beat_cycle, error_rise_cycle)),
            $sformatf("s_axis_tready stayed high %s edges after it, ",
                      ready_edges < 0 ? "-" : $sformatf("%0d", ready_edges)),
            $sformatf("the CONFIG was offered %s and taken %s cycles after it, error fell %s and done rose %s cycles after the CONFIG",
                      since(fault_beat_cycle, config_offer_cycle), since(fault_beat_cycle, config_cycle),
                      since(config_cycle, error_fall_cycle), since(config_cycle, done_cycle))};
  endfunction

  task automatic group_miss(string reason);
    $display("%s: FAIL cycle %0d: %s", group_report(), cycle, reason);
    group_failures = group_failures + 1;
    group_recover = 1;
    checking = 0;
    drive_mode = DRIVE_OFF;
  endtask

  // count a group as passed once its last expected line has been seen
  task automatic group_check();
    if (group < group_count && out_pointer == group_out_end[group] && !group_recover) begin
      $display("%s: pass", group_report());
      group = group + 1;
      clear_measures();
    end
  endtask

  // load one case file and find its end marker
  task automatic load_lines(string path, bit expected, output int count);
    int handle;
    logic [131:0] lines [LINE_DEPTH];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path), 1);
      return;
    end
    $fclose(handle);
    for (int i = 0; i < LINE_DEPTH; i++) begin
      lines[i] = {4'hf, 128'd0};
    end
    $readmemh(path, lines);
    count = -1;
    for (int i = 0; i < LINE_DEPTH; i++) begin
      if (expected) begin
        out_lines[i] = lines[i];
      end else begin
        in_lines[i] = lines[i];
      end
      if (count < 0 && lines[i][131:128] == FLAG_END) begin
        count = i;
      end
    end
    if (count < 0) begin
      fail($sformatf("%s has no end marker within %0d lines", path, LINE_DEPTH), 1);
    end
  endtask

  // check the case lines before the run
  task automatic check_lines();
    int out_end;
    first_job_beats = -1;
    group_count = 0;
    out_end = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_lines[i][131:128] == FLAG_PAUSE) begin
        if (group_count >= GROUP_DEPTH) begin
          fail($sformatf("more than %0d pause lines", GROUP_DEPTH), 1);
          return;
        end
        out_end = out_end + int'(in_lines[i][47:32]);
        group_pause[group_count] = i;
        group_in_end[group_count] = i + 1 + int'(in_lines[i][31:16]);
        group_out_end[group_count] = out_end;
        if (group_in_end[group_count] > in_count || out_end > out_count) begin
          fail($sformatf("pause line %0d ends its group past the end of the case", i + 1), 1);
        end
        group_count = group_count + 1;
        group_total = group_total + 1;
      end else if (in_lines[i][131:128] > FLAG_LAST) begin
        fail($sformatf("input line %0d has flags %h", i + 1, in_lines[i][131:128]), 1);
      end
    end
    for (int i = 0; i < out_count; i++) begin
      if (out_lines[i][131:128] > FLAG_LAST && out_lines[i][131:128] != FLAG_STATUS) begin
        fail($sformatf("expected line %0d has flags %h", i + 1, out_lines[i][131:128]), 1);
      end
      if (out_lines[i][131:128] == FLAG_STATUS && first_job_beats < 0) begin
        first_job_beats = i;
      end
    end
  endtask

  // clock from the period plusarg
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // clear the measurements of the current group
  task automatic clear_measures();
    fault_beat_cycle = -1;
    config_offer_cycle = -1;
    config_cycle = -1;
    error_rise_cycle = -1;
    error_fall_cycle = -1;
    done_cycle = -1;
    config_due = 0;
    ready_counting = 0;
    ready_edges = -1;
    fault_kind = 0;
    rise_limit = -1;
    ready_limit = -1;
  endtask

  // Take a pause line, which follows the faulting beat. The block may take a later group's
  // beats before the current group has ended, so only the current group's pause is measured.
  task automatic start_pause();
    bit last;
    pause_left = int'(in_lines[in_pointer][15:0]);
    pause_offer = 1;
    if (group < group_count && in_pointer == group_pause[group]) begin
      config_due = 1;
      fault_beat_cycle = beat_cycle;
      ready_counting = 1;
      ready_edges = 0;

      // set the bounds of the fault's number, none for faults 6 and 7
      fault_kind = int'(in_lines[in_pointer][71:64]);
      last = in_lines[in_pointer - 1][128];
      if (fault_kind == FAULT_DESCRIPTOR) begin
        rise_limit = ERROR_RISE_DESCRIPTOR;
        ready_limit = last ? 0 : READY_AFTER_DESCRIPTOR;
      end else if (fault_kind >= 1 && fault_kind <= 5) begin
        rise_limit = ERROR_RISE;
        ready_limit = last ? 0 : READY_AFTER_FAULT;
      end
    end
    in_pointer = in_pointer + 1;
  endtask

  // drive s_axis and m_axis_tready for the next cycle
  task automatic drive_inputs();
    if (drive_mode == DRIVE_CASE) begin
      if (force_offer || !s_axis_tvalid || input_taken) begin
        if (in_pointer < in_count && in_lines[in_pointer][131:128] == FLAG_PAUSE) begin
          start_pause();
        end
        if (pause_left > 0) begin
          pause_left = pause_left - 1;
        end else if (pause_offer) begin
          pause_offer = 0;
          force_offer = 1;
          if (config_due) begin
            config_offer_cycle = cycle + 1;
          end
        end
        if (gap_burst > 0) begin
          gap_burst = gap_burst - 1;
        end else if (gaps > 0 && !force_offer && $urandom_range(255, 0) == 0) begin
          gap_burst = $urandom_range(64, 8);
        end
        if (pause_left == 0 && !pause_offer && in_pointer < in_count && (force_offer || (gap_burst == 0 && !chance(gaps)))) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = in_lines[in_pointer][127:0];
          s_axis_tlast = in_lines[in_pointer][128];
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata = random_data();
          s_axis_tlast = $urandom_range(1, 0) == 1;
        end
        force_offer = 0;
      end
    end else if (drive_mode == DRIVE_JUNK) begin
      s_axis_tvalid = chance(80);
      s_axis_tdata = random_data();
      s_axis_tlast = chance(50);
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
    input_taken = 0;

    if (hold_burst > 0) begin
      hold_burst = hold_burst - 1;
    end else if (hold > 0 && $urandom_range(255, 0) == 0) begin
      hold_burst = $urandom_range(96, 8);
    end
    m_axis_tready = (hold_burst == 0) && !chance(hold) && !stall_output && drive_mode != DRIVE_JUNK;
  endtask

  // Inputs change on the falling edge, so the rising edge that samples them never races
  // the drive, on RTL or on a netlist without delays.
  task automatic step();
    @(negedge clk);
    drive_inputs();
  endtask

  // compare a rise of done or error with the next expected event
  task automatic status_event(logic [1:0] status);
    logic [131:0] line;
    string name;
    name = status[0] ? "done" : "error";
    if (out_pointer >= out_count) begin
      fail($sformatf("%s rose after the last expected event", name));
      return;
    end
    line = out_lines[out_pointer];
    if (line[131:128] != FLAG_STATUS) begin
      fail($sformatf("%s rose while expected line %0d is an m_axis beat (%0d beats of packet %0d seen)",
                     name, out_pointer + 1, out_packet_beat, out_packet_index));
      return;
    end
    if (line[1:0] != status) begin
      fail($sformatf("%s rose, expected line %0d wants done=%0d error=%0d", name, out_pointer + 1, line[0], line[1]));
      return;
    end
    note($sformatf("cycle %0d: %s as expected (line %0d)", cycle, name, out_pointer + 1));
    if (status[1] && fault_beat_cycle >= 0 && error_rise_cycle < 0) begin
      error_rise_cycle = cycle;
      if (rise_limit >= 0 && error_rise_cycle - fault_beat_cycle > rise_limit) begin
        fail($sformatf("error rose %0d cycles after the beat of fault %0d, later than %0d",
                       error_rise_cycle - fault_beat_cycle, fault_kind, rise_limit));
      end
    end
    if (status[0] && config_cycle >= 0 && done_cycle < 0) begin
      done_cycle = cycle;
    end
    last_status = status;
    out_pointer = out_pointer + 1;
    last_progress = cycle;
    group_check();
  endtask

  // record an accepted s_axis beat
  task automatic input_beat();
    logic [131:0] line;
    line = in_lines[in_pointer];
    beat_cycle = cycle;
    if (config_due) begin
      config_cycle = cycle;
      config_due = 0;
    end
    if (in_packet_start) begin
      in_packet_type = line[3:0];
      in_packet_index = line[14:8];
      if (in_packet_type == PACKET_CONFIG) begin
        jobs_started = jobs_started + 1;
        config_since_rise = 1;
        done_must_fall = done;
        error_must_fall = error;
        fall_deadline = cycle + CONFIG_CLEAR;
        note($sformatf("cycle %0d: job %0d starts", cycle, jobs_started));
      end
      if (in_packet_type == PACKET_PANEL && in_packet_index == 7'd1 && jobs_started == 1 && panel0_end_cycle >= 0) begin
        supernode_cycles = cycle - panel0_end_cycle;
      end
    end
    if (line[128] && in_packet_type == PACKET_PANEL && in_packet_index == 7'd0 && jobs_started == 1) begin
      panel0_end_cycle = cycle;
    end
    if (line[128] && in_packet_type == PACKET_PANEL && in_packet_index == 7'd1 && jobs_started == 1) begin
      panel1_end_cycle = cycle;
    end
    in_packet_start = line[128];
    in_pointer = in_pointer + 1;
    last_progress = cycle;
  endtask

  // compare an m_axis handshake with the next expected beat
  task automatic output_beat();
    logic [131:0] line;
    if (out_pointer >= out_count) begin
      fail($sformatf("m_axis beat %h after the last expected event", m_axis_tdata));
      return;
    end
    line = out_lines[out_pointer];
    if (line[131:128] == FLAG_STATUS) begin
      fail($sformatf("m_axis beat %h while expected line %0d is done=%0d error=%0d",
                     m_axis_tdata, out_pointer + 1, line[0], line[1]));
      return;
    end
    if (out_packet_beat == 0) begin
      out_packet_index = line[14:8];
    end
    for (int word = 0; word < 4; word++) begin
      if (m_axis_tdata[32 * word +: 32] != line[32 * word +: 32]) begin
        fail($sformatf("m_axis line %0d (packet %0d beat %0d) word %0d is %h, expected %h",
                       out_pointer + 1, out_packet_index, out_packet_beat, word,
                       m_axis_tdata[32 * word +: 32], line[32 * word +: 32]));
        return;
      end
    end
    if (m_axis_tlast != line[128]) begin
      fail($sformatf("m_axis line %0d (packet %0d beat %0d) has tlast %0d, expected %0d",
                     out_pointer + 1, out_packet_index, out_packet_beat, m_axis_tlast, line[128]));
      return;
    end
    if (m_axis_tlast) begin
      packets_seen = packets_seen + 1;
      note($sformatf("cycle %0d: factor packet %0d matches (%0d beats)", cycle, out_packet_index, out_packet_beat + 1));
      out_packet_beat = 0;
    end else begin
      out_packet_beat = out_packet_beat + 1;
    end
    out_pointer = out_pointer + 1;
    beats_seen = beats_seen + 1;
    last_progress = cycle;
    group_check();
  endtask

  // check the ports that must stay quiet
  task automatic check_quiet(string when);
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is %b %s", s_axis_tready, when));
    end
    if (m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b %s", m_axis_tvalid, when));
    end
    if (done !== 1'b0) begin
      fail($sformatf("done is %b %s", done, when));
    end
    if (error !== 1'b0) begin
      fail($sformatf("error is %b %s", error, when));
    end
  endtask

  // monitor, sampled on the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
      s_stalled = 0;
      tlast_taken = 0;
      m_stalled = 0;
      last_progress = cycle;
      if (reset_edges > RESET_EFFECT) begin
        checking = 1;
        check_quiet($sformatf("%0d cycles into reset", reset_edges));
        done_previous = 1'b0;
        error_previous = 1'b0;
      end
    end else begin
      reset_edges = 0;
      release_edges = release_edges + 1;
    end

    if (rst_n && !checking) begin
      // before the first reset only the input position is kept
      if (s_axis_tvalid && s_axis_tready && drive_mode == DRIVE_CASE) begin
        input_taken = 1;
        in_pointer = in_pointer + 1;
      end
    end

    if (rst_n && checking) begin
      if (release_edges <= CLEAR_CYCLES) begin
        check_quiet($sformatf("%0d cycles after reset", release_edges));
      end

      // count the edges with s_axis_tready high after a faulting beat, up to the first low one
      if (ready_counting) begin
        if (s_axis_tready) begin
          ready_edges = ready_edges + 1;
          if (ready_limit >= 0 && ready_edges > ready_limit) begin
            fail($sformatf("s_axis_tready high %0d edges after the beat of fault %0d, more than %0d",
                           ready_edges, fault_kind, ready_limit));
          end
        end else begin
          ready_counting = 0;
        end
      end

      // check s_axis_tready at the edge after a beat with tlast
      if (tlast_taken && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b at the edge after a beat with tlast", s_axis_tready));
      end
      tlast_taken = 0;

      // s_axis handshake and stream rules
      if (s_stalled && (s_axis_tvalid !== 1'b1 || {s_axis_tlast, s_axis_tdata} !== s_stalled_beat)) begin
        fail("s_axis beat changed before it was accepted");
      end
      if (s_axis_tvalid && s_axis_tready) begin
        tlast_taken = s_axis_tlast;
        if (drive_mode != DRIVE_CASE) begin
          fail("s_axis beat accepted outside the case");
        end else begin
          input_taken = 1;
          input_beat();
        end
      end
      s_stalled = s_axis_tvalid && !s_axis_tready;
      s_stalled_beat = {s_axis_tlast, s_axis_tdata};

      // m_axis handshake and stream rules
      if (m_stalled && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before the beat was accepted");
      end else if (m_stalled && {m_axis_tlast, m_axis_tdata} !== m_stalled_beat) begin
        fail($sformatf("m_axis beat changed before it was accepted (%h to %h)", m_stalled_beat, {m_axis_tlast, m_axis_tdata}));
      end
      if ((^{m_axis_tvalid, s_axis_tready, done, error}) === 1'bx) begin
        fail($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b done %b error %b",
                       s_axis_tready, m_axis_tvalid, done, error));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        output_beat();
      end
      m_stalled = m_axis_tvalid && !m_axis_tready;
      m_stalled_beat = {m_axis_tlast, m_axis_tdata};

      // done and error levels
      if (done && error) begin
        fail("done and error are high together");
      end
      if (!done && done_previous && !config_since_rise) begin
        fail("done fell before a CONFIG header was accepted");
      end
      if (!error && error_previous && !config_since_rise) begin
        fail("error fell before a CONFIG header was accepted");
      end
      if (!error && error_previous && config_cycle >= 0 && error_fall_cycle < 0 && in_pointer <= group_in_end[group]) begin
        error_fall_cycle = cycle;
      end
      if (done && !done_previous) begin
        config_since_rise = 0;
        status_event(2'b01);
      end
      // A CONFIG taken after a pause but before the fault's error rose still lets error fall,
      // because the block may hold it and start its job when the clear has ended.
      if (error && !error_previous) begin
        config_since_rise = config_cycle >= 0 && error_rise_cycle < 0;
        status_event(2'b10);
      end
      done_previous = done;
      error_previous = error;

      // a CONFIG header clears both levels
      if (!done) begin
        done_must_fall = 0;
      end
      if (!error) begin
        error_must_fall = 0;
      end
      if ((done_must_fall || error_must_fall) && cycle >= fall_deadline) begin
        fail($sformatf("done=%b error=%b %0d cycles after a CONFIG header was accepted", done, error, CONFIG_CLEAR));
      end

      // watchdogs
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("no progress for %0d cycles (input line %0d of %0d, expected line %0d of %0d, s_axis_tready %b)",
                       stall_limit, in_pointer + 1, in_count, out_pointer + 1, out_count, s_axis_tready));
      end
    end

    if (cycle > timeout_cycles) begin
      fail($sformatf("timeout after %0d cycles", timeout_cycles), 1);
    end
  end

  // rewind the case to its start
  task automatic rewind();
    in_pointer = resume_in;
    out_pointer = resume_out;
    group = resume_group;
    pause_left = 0;
    pause_offer = 0;
    beat_cycle = -1;
    clear_measures();
    beats_seen = 0;
    in_packet_start = 1;
    in_packet_type = '0;
    in_packet_index = '0;
    jobs_started = 0;
    config_since_rise = 0;
    done_must_fall = 0;
    error_must_fall = 0;
    fall_deadline = 0;
    panel0_end_cycle = -1;
    panel1_end_cycle = -1;
    supernode_cycles = -1;
    out_packet_beat = 0;
    out_packet_index = '0;
    packets_seen = 0;
    last_status = 2'b00;
    gap_burst = 0;
  endtask

  // hold rst_n low for the minimum length, then offer the first beat at once
  task automatic apply_reset();
    rst_n = 1'b0;
    drive_mode = DRIVE_JUNK;
    drive_inputs();
    note($sformatf("cycle %0d: rst_n asserted for %0d cycles", cycle, RESET_CYCLES));
    repeat (RESET_CYCLES - 1) begin
      step();
    end
    @(negedge clk);
    rewind();
    rst_n = 1'b1;
    drive_mode = DRIVE_CASE;
    force_offer = 1;
    drive_inputs();
    note($sformatf("cycle %0d: rst_n released, first beat offered", cycle));
  endtask

  // reset the block after a failed group and go on with the next one
  task automatic recover_group();
    resume_in = group_in_end[group];
    resume_out = group_out_end[group];
    resume_group = group + 1;
    group = group + 1;
    group_recover = 0;
    note($sformatf("cycle %0d: group %0d abandoned, reset before group %0d", cycle, group - 1, group));
    apply_reset();
  endtask

  // load a case and check its lines
  task automatic load_case(string name, string reset_name);
    case_failures_before = group_failures;
    load_lines({case_dir, "/", name, ".in.hex"}, 0, in_count);
    load_lines({case_dir, "/", name, ".out.hex"}, 1, out_count);
    check_lines();
    stall_limit = group_count > 0 ? GROUP_STALL_LIMIT : STALL_LIMIT;
    note($sformatf("case %s: %0d input beats, %0d expected events, seed %0d, gaps %0d%%, hold %0d%%, reset %s",
             name, in_count, out_count, seed, gaps, hold, reset_name));
  endtask

  // run the case from the ready after the clear to its last event and the drain after it
  task automatic finish_case();
    while (s_axis_tready !== 1'b1) begin
      step();
    end
    note($sformatf("cycle %0d: s_axis_tready high %0d cycles after reset", cycle, release_edges));

    while (in_pointer < in_count || out_pointer < out_count) begin
      step();
      if (group_recover) begin
        recover_group();
      end
    end
    if (group_failures > case_failures_before) begin
      note($sformatf("cycle %0d: every group has ended", cycle));
    end else begin
      note($sformatf("cycle %0d: every input beat accepted and every expected event seen", cycle));
    end

    // nothing may follow the last expected event
    repeat (DRAIN_CYCLES) begin
      step();
    end
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready is low at the end");
    end
    if (last_status != 2'b00 && {error, done} !== last_status) begin
      fail($sformatf("done=%b error=%b at the end, expected the last event to hold", done, error));
    end
  endtask

  // print the counts of the case
  task automatic case_summary();
    note($sformatf("%0d factor packets and %0d events in %0d cycles", packets_seen, out_count, cycle));
    if (group_count > 0) begin
      note($sformatf("%0d of %0d groups passed", group_count - (group_failures - case_failures_before), group_count));
    end
  endtask

  // main sequence
  initial begin
    int trigger_beat;
    int trigger_delay;
    int solve_resets;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("reset=%s", reset_test)) begin
      reset_test = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("hold=%d", hold)) begin
      hold = 0;
    end
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 2000000;
    end
    if (!$value$plusargs("solve_resets=%d", solve_resets)) begin
      solve_resets = 0;
    end
    void'($urandom(seed));

    // idle ports
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    drive_mode = DRIVE_OFF;
    checking = 0;
    failed = 0;
    force_offer = 0;
    input_taken = 0;
    cycle = 0;
    last_progress = 0;
    reset_edges = 0;
    release_edges = 0;
    hold_burst = 0;
    stall_output = 0;
    s_stalled = 0;
    m_stalled = 0;
    done_previous = 1'b0;
    error_previous = 1'b0;
    tlast_taken = 0;
    group_count = 0;
    group_total = 0;
    group_failures = 0;
    group_recover = 0;
    resume_in = 0;
    resume_out = 0;
    resume_group = 0;
    stall_limit = STALL_LIMIT;
    rewind();
    load_case(case_name, reset_test);

    // start from the power-up state with traffic and no reset
    if (reset_test == "random") begin
      rst_n = 1'b1;
      drive_mode = DRIVE_CASE;
      trigger_delay = $urandom_range(12000, 1);
      note($sformatf("running %0d cycles without reset", trigger_delay));
      repeat (trigger_delay) begin
        step();
      end
    end

    apply_reset();

    // reset in the middle of factoring, during a factor packet
    if (reset_test == "mid") begin
      trigger_beat = first_job_beats > 1 ? $urandom_range(first_job_beats - 1, 1) : 1;
      trigger_delay = $urandom_range(7, 0);
      note($sformatf("rst_n will be asserted %0d cycles after m_axis beat %0d, with a beat waiting", trigger_delay, trigger_beat));
      while (beats_seen < trigger_beat) begin
        step();
      end

      // leave a factor beat waiting so that the reset has to withdraw it
      stall_output = 1;
      repeat (trigger_delay) begin
        step();
      end
      while (m_axis_tvalid !== 1'b1) begin
        step();
      end
      apply_reset();
      stall_output = 0;
    end else if (reset_test != "none" && reset_test != "random") begin
      fail($sformatf("unknown reset test %s", reset_test));
    end

    // Reset in consecutive cycles of the second supernode's solve, while the array writes its
    // rows below to the banks. Each pass first checks the first supernode's factor packet, which
    // a bank write left over from the reset before would spoil.
    for (int pass = 0; pass < solve_resets; pass++) begin
      while ((panel1_end_cycle < 0) && (in_pointer < in_count)) begin
        step();
      end
      if (panel1_end_cycle < 0) begin
        fail("no second PANEL packet to reset in");
        break;
      end
      trigger_delay = SOLVE_RESET_START + pass;
      while (cycle < panel1_end_cycle + trigger_delay) begin
        step();
      end
      note($sformatf("solve reset %0d of %0d, %0d cycles after the second panel", pass + 1, solve_resets, trigger_delay));
      apply_reset();
    end

    finish_case();

    if (case_name == "workload" && gaps == 0 && hold == 0 && reset_test == "none") begin
      if (supernode_cycles < 0) begin
        fail("supernode time not measured");
      end
      note($sformatf("FIGURE supernode_cycles %0d", supernode_cycles));
      note($sformatf("FIGURE array_pes %0d", ARRAY_PES));
    end
    case_summary();

    // A second case runs from a reset of minimum length, with the run's holds and no reset test,
    // and its result counts in the one verdict of the run. It is sent without random gaps,
    // because its pause lines give the idle cycles and a gap before a faulting beat would empty
    // the block's input queue and hide the latest error.
    if (then_name != "") begin
      drive_mode = DRIVE_OFF;
      gaps = 0;
      resume_in = 0;
      resume_out = 0;
      resume_group = 0;
      group = 0;
      load_case(then_name, "none");
      apply_reset();
      finish_case();
      case_summary();
    end

    if (!failed && group_failures > 0) begin
      $display("BENCH FAIL cycle %0d: %0d of %0d groups failed", cycle, group_failures, group_total);
    end else if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
