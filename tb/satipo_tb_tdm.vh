// TDM source and sink for eight lanes of sixteen 32-bit slots

  reg [31:0] frames_in  [0:8191];
  reg [31:0] frames_out [0:8191];

  reg        tdm_on;              // frame syncs are being sent
  reg        tdm_restart;         // the next position driven is 0 of frame 0
  reg        tdm_renumber;        // the next frame sync is frame 0 (rst_n was released)
  real       tdm_renumber_after;  // ... if it comes after this time
  integer    tdm_frame;           // frame of the position driven next
  integer    tdm_pos;             // position driven next
  integer    fsync_width;
  reg        frames_from_reset;   // tdm_frame counts as the chip does since rst_n
  integer    frames_done;         // frames whose outputs have been judged
  real       frame_start_ns [0:1023];
  event      frame_judged;

  integer    case_base;           // stream frame carrying input frame 0 of the case, or -1
  integer    case_frames;
  integer    case_checked_frames; // output frames compared against frames_out
  integer    silent_frames;       // output frames found all 0 as required
  real       bist_enter_ns;       // MBIST loaded, or -1
  real       bist_leave_ns;       // MBIST left, or -1
  reg        frame_disturbed;     // rst_n fell during the frame
  integer    output_mismatches;
  integer    reset_output_errors;
  reg        reset_output_check;  // tdm_out must be 0 while rst_n is low
  real       rst_fall_ns;

  reg [31:0] out_word [0:7];
  reg [31:0] got_frame [0:127];
  reg [31:0] sent_frame [0:511];  // the last four output frames, by frame mod 4

  // clock drift, per frame
  reg        drift_on;
  real       drift_period;
  real       drift_depth;
  integer    phase_bins;
  real       frame_edge_ns;
  real       frame_steer;       // core periods beyond 2400 to the next frame edge
  string     edge_phases;
  reg [15:0] phase_hits;

  initial begin
    tdm_on = 1'b0;
    tdm_restart = 1'b0;
    tdm_renumber = 1'b0;
    tdm_renumber_after = 0.0;
    tdm_frame = 0;
    tdm_pos = 0;
    fsync_width = 1;
    frames_from_reset = 1'b0;
    frames_done = 0;
    case_base = -1;
    case_frames = 0;
    case_checked_frames = 0;
    silent_frames = 0;
    bist_enter_ns = -1.0;
    bist_leave_ns = -1.0;
    frame_disturbed = 1'b0;
    output_mismatches = 0;
    reset_output_errors = 0;
    reset_output_check = 1'b1;
    rst_fall_ns = 0.0;
    drift_on = 1'b0;
    drift_period = 40.69;
    drift_depth = 0.0;
    phase_bins = 8;
    frame_edge_ns = 0.0;
    frame_steer = 0.0;
    edge_phases = "";
    phase_hits = 16'h0;
  end

  // Input words outside the case are a fixed pattern of finite floats.
  function automatic [31:0] input_word(input integer frame, input integer lane, input integer slot);
    integer k;
    reg [31:0] h;
    begin
      k = frame - case_base;
      if (case_base >= 0 && k >= 0 && k < case_frames)
        input_word = frames_in[k * 128 + 16 * lane + slot];
      else begin
        h = mix32(frame * 1024 + lane * 16 + slot);
        input_word = {h[31], 8'd120 + {5'd0, h[2:0]}, h[22:0]};
      end
    end
  endfunction

  // Judge one output frame when its last bit has been taken.
  task automatic judge_frame(input integer frame);
    integer channel;
    integer k;
    integer mode;
    reg [31:0] expected;
    begin
      // 0 nothing to check, 1 all zero, 2 frames_out
      mode = 0;
      k = frame - case_base - 2;
      if (frame_disturbed)
        mode = 0;
      else if (frames_from_reset && frame < 2)
        mode = 1;
      else if (bist_enter_ns >= 0.0 && bist_leave_ns < 0.0 && frame_start_ns[frame % 1024] > bist_enter_ns + 2000.0)
        mode = 1;
      else if (case_base >= 0 && k >= 0 && k < case_frames)
        mode = 2;

      if (mode == 1)
        silent_frames = silent_frames + 1;
      if (mode == 2)
        case_checked_frames = case_checked_frames + 1;
      for (channel = 0; channel < 128 && mode != 0; channel = channel + 1) begin
        expected = (mode == 1) ? 32'h0 : frames_out[k * 128 + channel];
        checks = checks + 1;
        if (got_frame[channel] !== expected) begin
          output_mismatches = output_mismatches + 1;
          if (output_mismatches <= 12)
            fail($sformatf("output frame %0d channel %0d (lane %0d slot %0d): expected 0x%08h, got 0x%08h",
                           frame, channel, channel / 16, channel % 16, expected, got_frame[channel]));
        end
      end
    end
  endtask

  // Everything happens on the falling edge: the inputs for the coming rising
  // edge are set, and the output bit that the chip launched on the last
  // rising edge is taken for the coming position.
  always @(negedge tdm_bclk) begin : tdm_engine
    integer lane;
    integer channel;
    integer slot;
    integer bit_index;
    reg [31:0] word;
    reg [7:0] lanes;

    if (reset_output_check && rst_n === 1'b0 && test_mode === 1'b0 && $realtime - rst_fall_ns > 5.0) begin
      checks = checks + 1;
      if (tdm_out !== 8'h00) begin
        reset_output_errors = reset_output_errors + 1;
        if (reset_output_errors <= 3)
          fail($sformatf("tdm_out is 0x%02h while rst_n is low", tdm_out));
      end
    end

    if (tdm_on) begin
      if (tdm_restart) begin
        tdm_restart = 1'b0;
        tdm_pos = 0;
        tdm_frame = 0;
        frames_done = 0;
        frames_from_reset = 1'b1;
        frame_disturbed = 1'b0;
      end else begin
        tdm_pos = tdm_pos + 1;
        if (tdm_pos == 512) begin
          tdm_pos = 0;
          tdm_frame = tdm_frame + 1;
          frame_disturbed = 1'b0;
          if (tdm_renumber && $realtime > tdm_renumber_after) begin
            tdm_renumber = 1'b0;
            tdm_frame = 0;
            frames_done = 0;
            frames_from_reset = 1'b1;
          end
        end
      end

      // Drift: the first half of a frame runs slow or fast, and the second
      // half makes up for it so that the next frame edge lands mid-way in the
      // next Nth of the core period. The 513 half periods left here include
      // one already under way at the old length.
      if (drift_on && tdm_pos == 0)
        bclk_half = drift_period * (1.0 + drift_depth * ((tdm_frame % 3) - 1)) / 2.0;
      if (drift_on && tdm_pos == 256)
        bclk_half = (frame_edge_ns + (2400.0 + frame_steer) * clk_period - $realtime - bclk_half) / 512.0;

      if (tdm_pos == 0)
        frame_start_ns[tdm_frame % 1024] = $realtime + bclk_half;

      slot = tdm_pos / 32;
      bit_index = 31 - (tdm_pos % 32);
      for (lane = 0; lane < 8; lane = lane + 1) begin
        word = input_word(tdm_frame, lane, slot);
        lanes[lane] = word[bit_index];
        out_word[lane][bit_index] = tdm_out[lane];
      end
      tdm_fsync <= (tdm_pos < fsync_width);
      tdm_in <= lanes;

      if (bit_index == 0)
        for (lane = 0; lane < 8; lane = lane + 1)
          got_frame[16 * lane + slot] = out_word[lane];
      if (tdm_pos == 511) begin
        for (channel = 0; channel < 128; channel = channel + 1)
          sent_frame[(tdm_frame % 4) * 128 + channel] = got_frame[channel];
        judge_frame(tdm_frame);
        frames_done = tdm_frame + 1;
        -> frame_judged;
      end
    end
  end

  // phase of the edge that takes frame position 0, in the core clock period
  always @(posedge tdm_bclk) begin : frame_phase
    real phase;
    if (tdm_on && tdm_pos == 0) begin
      phase = ($realtime - clk_start_ns) / clk_period;
      phase = phase - $floor(phase);
      frame_edge_ns = $realtime;
      frame_steer = ($floor(phase * phase_bins) + 1.5) / phase_bins - phase;
      if (case_base >= 0 && tdm_frame > case_base && tdm_frame <= case_base + case_frames && phase_bins > 0) begin
        phase_hits[$rtoi(phase * phase_bins) % phase_bins] = 1'b1;
        edge_phases = {edge_phases, $sformatf(" %0.3f", phase)};
      end
    end
  end

  always @(negedge rst_n) begin
    rst_fall_ns = $realtime;
    frame_disturbed = 1'b1;
    case_base = -1;
  end

  // Start the stream: the next falling edge drives position 0 of frame 0.
  task automatic tdm_start;
    @(posedge tdm_bclk);
    tdm_restart = 1'b1;
    tdm_on = 1'b1;
  endtask

  // Start with the first frame sync taken by the given rising edge after now.
  task automatic tdm_start_at_edge(input integer edge_count);
    integer i;
    for (i = 1; i < edge_count; i = i + 1)
      @(posedge tdm_bclk);
    tdm_restart = 1'b1;
    tdm_on = 1'b1;
  endtask

  task automatic tdm_stop;
    @(posedge tdm_bclk);
    tdm_on = 1'b0;
    @(negedge tdm_bclk);
    #1;
    tdm_fsync = 1'b0;
    tdm_in = 8'h00;
  endtask

  task automatic wait_frames_done(input integer count);
    watchdog_extend((count - frames_done + 2) * 512.0 * bclk_period * 1.05);
    while (frames_done < count)
      @(frame_judged);
  endtask

  // Wait for the given position of the next frame or of the current one.
  task automatic wait_position(input integer position);
    @(negedge tdm_bclk);
    while (tdm_pos != position)
      @(negedge tdm_bclk);
  endtask
