// Runs

  real program_start_ns;
  real program_end_ns;
  real bist_start_ns;
  real bist_end_ns;

  // Chip reset between the parts of a run. The memories keep their contents.
  task automatic restart_chip;
    if (tdm_on)
      tdm_stop();
    power_up();
  endtask

  // Plain case runs
  task automatic test_case_plain(input string name);
    power_up();
    run_case(name, 32'h0);
    finish_case(1'b1);
    check_register(REG_STATUS, 32'h3, 32'h0, {"no OVERRUN or QOVF in case ", name});
  endtask

  // March C- through the TAP. The window printed for power lies inside the
  // test: it opens once start has crossed into the core clock and closes at
  // the last capture that still read done low, less the synchronizer.
  task automatic mbist_session(output real start_ns, output real end_ns);
    reg [63:0] value;
    integer polls;
    real last_busy_ns;
    watchdog_extend(1.0e6);
    load_instruction(IR_MBIST, "MBIST");
    forget_memories();
    bist_enter_ns = last_update_ns;
    bist_leave_ns = -1.0;

    dr_scan(64'h0, 13, value);
    check_word("MBIST register before start", value[12:0], 13'h0);

    // Start only once the TDM side has surely halted, so that the window
    // holds March C- alone.
    #(512.0 * bclk_period + 2000.0);
    dr_scan(64'h1, 13, value);
    start_ns = last_update_ns + 200.0;
    check_word("MBIST register as start is written", value[12:0], 13'h0);

    polls = 0;
    last_busy_ns = $realtime;
    value = 64'h0;
    while (value[1] !== 1'b1 && polls < 200) begin
      dr_scan(64'h1, 13, value);
      if (value[1] !== 1'b1)
        last_busy_ns = last_capture_ns;
      polls = polls + 1;
    end
    end_ns = last_busy_ns - 3.0 * tck_period;
    check_true("MBIST done rises", value[1] === 1'b1);
    check_word("MBIST fail flags", value[12:2], 11'h0);
    check_word("MBIST start as written", value[0], 1'b1);
    $display("satipo_tb: MBIST done after about %0.1f us (%0.0f core cycles)",
             (last_capture_ns - start_ns) / 1000.0, (last_capture_ns - start_ns) / clk_period);
    dr_scan(64'h1, 13, value);
    check_word("MBIST register after done", value[12:0], 13'h3);
  endtask

  task automatic leave_mbist;
    load_instruction(IR_IDCODE, "IDCODE to leave MBIST");
    bist_leave_ns = last_update_ns;
  endtask

  task automatic wait_silent_frames(input integer count);
    integer start;
    start = silent_frames;
    watchdog_extend((count + 2) * 512.0 * bclk_period * 1.05);
    while (silent_frames < start + count)
      @(frame_judged);
  endtask

  // Sustained workload with its power windows
  task automatic test_workload;
    power_up();
    run_case("workload", 32'h0);
    finish_case(1'b1);
    program_start_ns = frame_start_ns[1];
    program_end_ns = frame_start_ns[(case_frames + 1) % 1024];
    check_register(REG_STATUS, 32'h3, 32'h0, "no OVERRUN or QOVF in the workload");
    $display("FIGURE macs_per_frame %0d", macs_read);
    $display("FIGURE program_cycles %0d", cycles_read);

    mbist_session(bist_start_ns, bist_end_ns);
    wait_silent_frames(1);
    leave_mbist();
    $display("FIGURE program_start_ns %0d", $rtoi(program_start_ns));
    $display("FIGURE program_end_ns %0d", $rtoi(program_end_ns));
    $display("FIGURE bist_start_ns %0d", $rtoi(bist_start_ns));
    $display("FIGURE bist_end_ns %0d", $rtoi(bist_end_ns));
  endtask

  // Mid-frame host writes and the full queue
  task automatic test_hostwrite;
    reg [31:0] status;
    integer i;
    power_up();
    run_case("hostwrite", 32'h0);
    check_true("host_mid.hex present for the hostwrite case", mid_count > 0);
    finish_case(1'b1);

    // the flag left by the case, its interrupt and its clearing
    read_status(status);
    check_word("STATUS.OVERRUN after the hostwrite case", status[0], 1'b0);
    check_irq(status[1] ? "QOVF set, IRQ_QOVF_EN clear" : "QOVF clear", 1'b0);
    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_QOV);
    check_irq("IRQ_QOVF_EN set", status[1]);
    spi_write(REG_STATUS, 32'h0);
    check_register(REG_STATUS, 32'h2, status, "QOVF kept by a write of 0");
    spi_write(REG_STATUS, 32'h2);
    check_register(REG_STATUS, 32'h3, 32'h0, "QOVF cleared by a write of 1");
    check_irq_released("QOVF cleared, IRQ_QOVF_EN set");

    // Twelve words at one per 3.2 us span a whole program, and at least five
    // of them land while it runs, so the fifth waiting one is dropped.
    for (i = 0; i < 12; i = i + 1)
      burst_buffer[i] = mix32(i);
    wait_position(300);
    spi_write_burst(16'h1000, 12);
    read_status(status);
    check_word("STATUS.QOVF after twelve writes over one program", status[1], 1'b1);
    check_irq_asserted("QOVF set again, IRQ_QOVF_EN set");
    spi_write(REG_CTRL, CTRL_RUN);
    check_irq_released("QOVF set, IRQ_QOVF_EN cleared");
    spi_write(REG_STATUS, 32'h2);
    check_register(REG_STATUS, 32'h3, 32'h0, "QOVF cleared again");

    queue_at_program_end();
  endtask

  // Two words wait in the queue while a program runs, and a third lands near
  // the program's end, where the queue may take a word and commit one in the
  // same cycle. The landing moves by half a core cycle per attempt, from
  // about four cycles before the first commit to three after. Every other
  // frame reads back.
  task automatic queue_at_program_end;
    real step;
    integer attempt;
    real end_ns;
    real start_ns;
    reg [31:0] status;
    reg [8:0] base;
    reg [8:0] length;
    reg [8:0] pointer;
    attempt = 0;
    for (step = -2.0; step <= 5.0; step = step + 0.5) begin
      base = 9'h100 + attempt;
      length = 9'h040 + attempt;
      pointer = attempt;
      burst_buffer[0] = base;
      burst_buffer[1] = length;
      burst_buffer[2] = pointer;
      wait_position(100);
      end_ns = frame_start_ns[tdm_frame % 1024] + (35.0 + info[2] + step) * clk_period;
      start_ns = end_ns - (SPI_LEAD_NS + 119.0 * 2.0 * SPI_HALF_NS + SPI_HALF_NS) - 3.0 * clk_period;
      #(start_ns - $realtime);
      spi_write_burst(REG_AG0_BASE + 4, 3);
      wait_position(100);
      spi_read_burst(REG_AG0_BASE + 4, 3);
      check_word($sformatf("AG1_BASE, third word at step %0d", attempt), burst_buffer[0] & 32'h1FF, base);
      check_word($sformatf("AG1_LEN, third word at step %0d", attempt), burst_buffer[1] & 32'h1FF, length);
      check_word($sformatf("AG1_PTR, third word at step %0d", attempt), burst_buffer[2] & 32'h1FF, pointer);
      attempt = attempt + 1;
    end
    read_status(status);
    check_word("STATUS queue entries and QOVF after the writes at program ends", status & 32'h72, 32'h0);
  endtask

  // Overrun flag and interrupt
  task automatic test_overrun;
    reg [31:0] status;
    integer tries;
    power_up();
    run_case("overrun", CTRL_IRQ_OVR);
    wait_position(200);
    check_irq_released("frame 0, before any program");
    finish_case(1'b0);

    read_status(status);
    check_word("STATUS.OVERRUN of the overrun case", status[0], info[4][0]);
    check_irq($sformatf("OVERRUN %0d, IRQ_OVERRUN_EN set", info[4][0]), info[4][0]);
    spi_write(REG_CTRL, CTRL_RUN);
    check_irq_released("IRQ_OVERRUN_EN cleared");
    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_OVR);
    check_irq("IRQ_OVERRUN_EN set again", info[4][0]);

    read_counter_at_start(REG_MACS, info[1], "MACS");
    read_counter_at_start(REG_CYCLES, info[2], "CYCLES");
    read_counter_at_start(REG_HOLDS, info[3], "HOLDS");
    early_input_ready();

    // stop the programs, then clear the flag
    spi_write(REG_CTRL, CTRL_IRQ_OVR);
    tries = 0;
    status = 32'h4;
    while (status[2] !== 1'b0 && tries < 20) begin
      read_status(status);
      tries = tries + 1;
    end
    check_word("STATUS.RUNNING after CTRL.RUN is cleared", status[2], 1'b0);
    wait_frames_done(frames_done + 1);
    spi_write(REG_STATUS, 32'h0);
    check_register(REG_STATUS, 32'h1, info[4], "OVERRUN kept by a write of 0");
    spi_write(REG_STATUS, 32'h1);
    check_register(REG_STATUS, 32'h1, 32'h0, "OVERRUN cleared by a write of 1");
    check_irq_released("OVERRUN cleared");
    wait_frames_done(frames_done + 2);
    check_register(REG_STATUS, 32'h1, 32'h0, "OVERRUN stays clear with CTRL.RUN clear");
  endtask

  // A counter read just after a program starts still shows the last
  // completed program. The word is taken about 0.5 us into the program,
  // before the first held cycle of the overrun case (cycle 138).
  task automatic read_counter_at_start(input [15:0] address, input [31:0] expected, input string what);
    real start_ns;
    reg [31:0] value;
    wait_position(400);
    start_ns = frame_start_ns[tdm_frame % 1024] + 512.0 * bclk_period + 45.0 * clk_period + 500.0
               - (SPI_LEAD_NS + 32.0 * 2.0 * SPI_HALF_NS);
    #(start_ns - $realtime);
    spi_read(address, value);
    check_word({what, " read as a program starts"}, value, expected);
  endtask

  // One frame runs 4% fast, so its input-ready event lands about 0.5 us
  // before the program of the frame before it ends. The event is dropped.
  // FRAMES does not count it, and output frame m + 2 repeats output frame m
  // because no program writes that half in between.
  task automatic early_input_ready;
    integer first;
    integer fast;
    integer channel;
    integer differing;
    reg [31:0] frames_before;
    reg [31:0] frames_after;
    wait_position(40);
    first = tdm_frame;
    fast = first + 2;
    spi_read(REG_FRAMES, frames_before);
    while (tdm_frame != fast)
      @(negedge tdm_bclk);
    bclk_half = bclk_period * 0.96 / 2.0;
    while (tdm_frame != fast + 1)
      @(negedge tdm_bclk);
    bclk_half = bclk_period / 2.0;
    wait_frames_done(fast + 3);
    wait_position(40);
    spi_read(REG_FRAMES, frames_after);
    check_word("FRAMES across an input-ready event that meets a running program",
               frames_after - frames_before, tdm_frame - first - 1);
    differing = 0;
    for (channel = 0; channel < 128; channel = channel + 1)
      if (sent_frame[(fast % 4) * 128 + channel] !== sent_frame[((fast + 2) % 4) * 128 + channel])
        differing = differing + 1;
    check_word("output channels changed in the frame of a dropped input frame", differing, 0);
  endtask

  // Slot-15 reads while the two clocks drift through every phase
  task automatic test_slot15;
    integer bin_count;
    power_up();
    read_case("slot15");
    load_host(16'h0000);

    // Each frame moves the frame edge by about 1/bin_count of a core period,
    // and within a frame the bit clock runs 0.4% slow or fast, then the other way.
    bin_count = (case_frames < 8) ? case_frames : 8;
    phase_bins = bin_count;
    phase_hits = 16'h0;
    drift_period = (2400.0 + 1.0 / bin_count) * clk_period / 512.0;
    drift_depth = 0.004;
    drift_on = 1'b1;

    // The memories hold their contents through rst_n. The registers are sent
    // again after this reset, whose release lies mid-way through a bit clock
    // period, and the first frame sync comes at the third edge.
    @(posedge tdm_bclk);
    #(bclk_half + 0.37 * clk_period);
    chip_reset(200.0);
    fork
      tdm_start_at_edge(3);
      begin
        #(100.0);
        load_host(16'h2000);
      end
    join
    start_program_mid_stream(32'h0);
    finish_case(1'b1);
    $display("satipo_tb: frame edge phases%s", edge_phases);
    check_word($sformatf("frame edge phases hit (%s), in %0d bin_count of the core period", edge_phases, bin_count),
               phase_hits & ((16'h1 << bin_count) - 1), (16'h1 << bin_count) - 1);

    drift_on = 1'b0;
    bclk_half = bclk_period / 2.0;
    release_steps();
  endtask

  // TAP and boundary register
  task automatic set_input_pins(input [28:0] pins);
    integer i;
    rst_n = pins[BS_RST_N];
    spi_mosi = pins[BS_MOSI];
    spi_cs_n = pins[BS_CS_N];
    spi_sclk = pins[BS_SCLK];
    test_mode = pins[BS_TEST_MODE];
    scan_en = pins[BS_SCAN_EN];
    for (i = 0; i < 8; i = i + 1)
      tdm_in[i] = pins[BS_TDM_IN + i];
    tdm_fsync = pins[BS_FSYNC];
    bclk_level = pins[BS_BCLK];
    clk_level = pins[BS_CLK];
    other_irq_low = !pins[BS_IRQ_DATA];
    other_miso = pins[BS_MISO_DATA];
    other_miso_en = !pins[BS_MISO_DATA];
    #(50.0);
  endtask

  // Pins under EXTEST after an Update-DR of the given boundary value
  task automatic check_extest_pins(input [28:0] value, input string what);
    check_word({"tdm_out under EXTEST, ", what}, tdm_out, value[8:1]);
    if (value[BS_IRQ_CTL] && !value[BS_IRQ_DATA])
      check_irq_asserted({"irq_n under EXTEST, ", what});
    else if (value[BS_IRQ_CTL])
      check_irq_driven_high({"irq_n under EXTEST, ", what});
    else if (!value[BS_IRQ_CTL])
      check_irq_released({"irq_n under EXTEST, ", what});
    if (value[BS_MISO_CTL])
      check_word({"spi_miso under EXTEST, ", what}, spi_miso, value[BS_MISO_DATA]);
    else
      check_miso_released({"spi_miso under EXTEST, ", what});
  endtask

  task automatic test_jtag;
    reg [63:0] value;
    reg [28:0] captured;
    reg [28:0] drive;
    reg [28:0] pins;
    reg [31:0] word;
    reg ignored;
    integer code;
    integer i;

    watchdog_extend(5.0e6);
    power_up();
    tap_idle(1);
    read_idcode("after trst_n");
    check_tdo_released("Run-Test/Idle");

    // BYPASS and the unused codes
    load_instruction(IR_BYPASS, "BYPASS");
    dr_scan(64'hA5C396E1, 32, value);
    check_word("BYPASS one-bit delay", value[31:0], {32'hA5C396E1 << 1});
    for (code = 0; code < 16; code = code + 1) begin
      if (code != IR_EXTEST && code != IR_IDCODE && code != IR_SAMPLE && code != IR_MBIST && code != IR_BYPASS) begin
        load_instruction(code, $sformatf("code %b", code[3:0]));
        dr_scan(64'h5A3, 12, value);
        check_word($sformatf("code %b acts as BYPASS", code[3:0]), value[11:0], 12'hB46);
      end
    end

    // IDCODE and its length
    load_instruction(IR_IDCODE, "IDCODE");
    dr_scan(64'hC3, 40, value);
    check_word("IDCODE selected by instruction", value[31:0], IDCODE_VALUE);
    check_word("IDCODE register length 32", value[39:32], 8'hC3);

    // five cycles of tms high from Shift-DR and from Pause-IR
    load_instruction(IR_BYPASS, "BYPASS");
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_reset_tms();
    read_idcode("after five TMS cycles from Shift-DR");
    load_instruction(IR_BYPASS, "BYPASS");
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (i = 0; i < 4; i = i + 1)
      tap_clock(i == 3, 1'b1, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_reset_tms();
    read_idcode("after five TMS cycles from Pause-IR");

    // boundary register length
    load_instruction(IR_SAMPLE, "SAMPLE");
    dr_scan(64'h96, 37, value);
    check_word("boundary register length 29", value[36:29], 8'h96);

    // Boundary tests run with both clocks stopped, so that their cells
    // capture a known level. EXTEST may drive tdm_out while rst_n is low.
    clk_level = 1'b0;
    bclk_level = 1'b0;
    clk_hold = 1'b1;
    bclk_hold = 1'b1;
    reset_output_check = 1'b0;
    #(100.0);

    // SAMPLE/PRELOAD leaves the pins to the core, here held in reset
    set_input_pins(29'h0 | (29'h1 << BS_CS_N) | (29'h1 << BS_IRQ_DATA) | (29'h1 << BS_MISO_DATA));
    boundary_scan(29'h1FFFFFFF, "SAMPLE in reset", captured);
    check_word("tdm_out under SAMPLE after a preload of ones", tdm_out, 8'h00);
    check_irq_released("irq_n under SAMPLE after a preload of ones");
    check_miso_released("spi_miso under SAMPLE after a preload of ones");
    boundary_scan(29'h1FFFFFFF, "SAMPLE, pins unchanged", captured);
    for (i = 0; i < 4; i = i + 1) begin
      random_word(word);
      set_input_pins(word[28:0] & BS_WALKED);
      boundary_scan(29'h1FFFFFFF, $sformatf("SAMPLE of random pins %0d", i), captured);
    end

    // EXTEST takes over from the preloaded update registers
    load_instruction(IR_EXTEST, "EXTEST");
    check_word("tdm_out under EXTEST after a preload of ones", tdm_out, 8'hFF);
    check_word("spi_miso under EXTEST after a preload of ones", spi_miso, 1'b1);

    // walking one and walking zero on the output cells
    for (i = 0; i < 8; i = i + 1) begin
      drive = 29'h1 << (BS_TDM_OUT + i);
      boundary_scan(drive, $sformatf("walking one on tdm_out[%0d]", i), captured);
      check_extest_pins(drive, $sformatf("walking one on tdm_out[%0d]", i));
    end
    for (i = 0; i < 8; i = i + 1) begin
      drive = (29'hFF << BS_TDM_OUT) & ~(29'h1 << (BS_TDM_OUT + i));
      drive = drive | (29'h1 << BS_IRQ_CTL) | (29'h1 << BS_MISO_CTL) | (29'h1 << BS_MISO_DATA);
      boundary_scan(drive, $sformatf("walking zero on tdm_out[%0d]", i), captured);
      check_extest_pins(drive, $sformatf("walking zero on tdm_out[%0d]", i));
    end

    // the host lines driven by the chip and captured back
    drive = (29'h1 << BS_IRQ_CTL) | (29'h1 << BS_MISO_CTL);
    boundary_scan(drive, "irq_n and spi_miso driven low", captured);
    check_extest_pins(drive, "irq_n and spi_miso driven low");
    boundary_scan(drive, "irq_n and spi_miso driven low, captured", captured);
    check_word("irq_n data cell captures the chip's own low", captured[BS_IRQ_DATA], 1'b0);
    check_word("spi_miso data cell captures the chip's own low", captured[BS_MISO_DATA], 1'b0);
    drive = (29'h1 << BS_IRQ_CTL) | (29'h1 << BS_IRQ_DATA) | (29'h1 << BS_MISO_CTL) | (29'h1 << BS_MISO_DATA);
    boundary_scan(drive, "irq_n and spi_miso driven high", captured);
    check_extest_pins(drive, "irq_n and spi_miso driven high");
    boundary_scan(29'h0, "irq_n and spi_miso driven high, captured", captured);
    check_word("spi_miso data cell captures the chip's own high", captured[BS_MISO_DATA], 1'b1);

    // the host lines driven by the other chips, with this chip released
    other_irq_low = 1'b1;
    other_miso = 1'b0;
    other_miso_en = 1'b1;
    #(10.0);
    boundary_scan(29'h0, "host lines low from the other chips", captured);
    check_word("irq_n data cell captures the line pulled low by another chip", captured[BS_IRQ_DATA], 1'b0);
    check_word("spi_miso data cell captures the line driven low by another chip", captured[BS_MISO_DATA], 1'b0);
    other_irq_low = 1'b0;
    other_miso_en = 1'b0;
    #(10.0);
    boundary_scan(29'h0, "host lines released", captured);
    check_word("irq_n data cell captures the pull-up", captured[BS_IRQ_DATA], 1'b1);
    check_word("spi_miso data cell captures the pull-up", captured[BS_MISO_DATA], 1'b1);

    // Walking one and walking zero on every input pin and host line.
    // test_mode and scan_en stay low, because that is the compliance pattern.
    for (i = 0; i < BS_LENGTH; i = i + 1) begin
      if (BS_WALKED[i]) begin
        pins = 29'h1 << i;
        set_input_pins(pins);
        boundary_scan(29'h0, $sformatf("walking one on boundary bit %0d", i), captured);
        check_word($sformatf("walking one on boundary bit %0d", i), captured & INPUT_CELLS, pins);
        pins = BS_WALKED & ~(29'h1 << i);
        set_input_pins(pins);
        boundary_scan(29'h0, $sformatf("walking zero on boundary bit %0d", i), captured);
        check_word($sformatf("walking zero on boundary bit %0d", i), captured & INPUT_CELLS, pins);
      end
    end

    // back to operation, with the core reset by its own pin
    set_input_pins((29'h1 << BS_CS_N) | (29'h1 << BS_IRQ_DATA) | (29'h1 << BS_MISO_DATA));
    clk_hold = 1'b0;
    bclk_hold = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(200.0);
    reset_output_check = 1'b1;

    // SPI traffic under EXTEST. The core sees spi_cs_n high, so a write is
    // lost and a read returns what the boundary register drives on spi_miso.
    load_instruction(IR_BYPASS, "BYPASS to leave EXTEST");
    spi_write(REG_CTRL, CTRL_IRQ_QOV);
    check_register(REG_CTRL, 32'h7, CTRL_IRQ_QOV, "CTRL before EXTEST");
    load_instruction(IR_EXTEST, "EXTEST with the core running");
    drive = (29'h5A << BS_TDM_OUT) | (29'h1 << BS_MISO_CTL) | (29'h1 << BS_MISO_DATA);
    boundary_scan(drive, "pins set for SPI traffic under EXTEST", captured);
    spi_check_miso = 1'b0;
    spi_write(REG_CTRL, CTRL_IRQ_OVR);
    check_extest_pins(drive, "after an SPI write");
    spi_read(REG_ID, word);
    check_word("SPI read under EXTEST with spi_miso held high", word, 32'hFFFFFFFF);
    drive = (29'hA5 << BS_TDM_OUT) | (29'h1 << BS_MISO_CTL);
    boundary_scan(drive, "spi_miso held low for SPI traffic under EXTEST", captured);
    spi_read(REG_ID, word);
    check_word("SPI read under EXTEST with spi_miso held low", word, 32'h0);
    check_extest_pins(drive, "after an SPI read");
    spi_check_miso = 1'b1;
    load_instruction(IR_BYPASS, "BYPASS to leave EXTEST");
    check_register(REG_CTRL, 32'h7, CTRL_IRQ_QOV, "CTRL after an SPI write under EXTEST");
    spi_write(REG_CTRL, CTRL_IRQ_OVR);
    check_register(REG_CTRL, 32'h7, CTRL_IRQ_OVR, "CTRL written over SPI after EXTEST");
    check_irq_released("irq_n back in operation");
    spi_write(REG_CTRL, 32'h0);

    // EXTEST in the middle of a write ends the transaction for the core, and
    // the bits after it start a new one, so the rest of the word is taken as
    // a command and ignored.
    spi_select();
    spi_bits(32'h02, 8, 1'b1, word);
    spi_bits({16'h0, REG_CTRL}, 16, 1'b1, word);
    spi_bits(32'h0, 16, 1'b1, word);
    spi_check_miso = 1'b0;
    load_instruction(IR_EXTEST, "EXTEST in the middle of an SPI write");
    load_instruction(IR_BYPASS, "BYPASS in the middle of an SPI write");
    spi_check_miso = 1'b1;
    #(100.0);
    spi_bits(CTRL_IRQ_OVR | CTRL_IRQ_QOV, 16, 1'b1, word);
    spi_deselect();
    check_register(REG_CTRL, 32'h7, 32'h0, "CTRL after an SPI write cut by EXTEST");

    // Test-Logic-Reset clears the update registers
    reset_output_check = 1'b0;
    load_instruction(IR_SAMPLE, "SAMPLE");
    boundary_scan(29'h1FFFFFFF, "preload of ones", captured);
    tap_reset_tms();
    load_instruction(IR_EXTEST, "EXTEST after five TMS cycles");
    check_extest_pins(29'h0, "update registers after five TMS cycles");
    load_instruction(IR_SAMPLE, "SAMPLE");
    boundary_scan(29'h1FFFFFFF, "preload of ones", captured);
    tap_reset_trst(100.0);
    read_idcode("right after trst_n");
    load_instruction(IR_EXTEST, "EXTEST after trst_n");
    check_extest_pins(29'h0, "update registers after trst_n");
    load_instruction(IR_BYPASS, "BYPASS");
    reset_output_check = 1'b1;
    check_irq_released("irq_n after EXTEST");
    check_miso_released("spi_miso after EXTEST");
    check_tdo_released("after the last scan");
  endtask

  // Memory BIST entered and left under TDM traffic
  task automatic test_mbist;
    reg [31:0] status;
    reg [31:0] frames_before;
    reg [31:0] frames_after;
    reg bit_out;
    integer i;
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "wbstall";
    power_up();
    tdm_start();
    wait_frames_done(3);

    load_instruction(IR_MBIST, "MBIST");
    forget_memories();
    bist_enter_ns = last_update_ns;
    bist_leave_ns = -1.0;
    read_status(status);
    check_word("STATUS.BIST with MBIST loaded", status[7], 1'b1);
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID read under MBIST");

    // no program starts, no queued write commits, a full queue drops
    spi_write(REG_CTRL, CTRL_RUN);
    spi_read(REG_FRAMES, frames_before);
    spi_write(REG_AG0_BASE, 32'h0AB);
    spi_write(REG_AG0_BASE + 1, 32'h0CD);
    spi_write(REG_AG0_BASE + 2, 32'h012);
    spi_write(REG_AG0_BASE + 4, 32'h034);
    read_status(status);
    check_word("STATUS queue entries after four writes under MBIST", status[6:4], 3'd4);
    check_word("STATUS.QOVF after four writes", status[1], 1'b0);
    check_register(REG_AG0_BASE, 32'h1FF, 32'h0, "AG0_BASE not committed under MBIST");
    spi_write(REG_AG0_BASE + 5, 32'h056);
    read_status(status);
    check_word("STATUS.QOVF after a fifth write", status[1], 1'b1);
    check_word("STATUS queue entries after a fifth write", status[6:4], 3'd4);
    check_irq_released("QOVF set, IRQ_QOVF_EN clear");
    spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_QOV);
    check_irq_asserted("QOVF set, IRQ_QOVF_EN set");
    spi_write(REG_STATUS, 32'h0);
    check_register(REG_STATUS, 32'h2, 32'h2, "QOVF kept by a write of 0");
    spi_write(REG_STATUS, 32'h2);
    check_register(REG_STATUS, 32'h2, 32'h0, "QOVF cleared by a write of 1");
    check_irq_released("QOVF cleared");

    mbist_session(bist_start_ns, bist_end_ns);
    wait_silent_frames(2);
    spi_read(REG_FRAMES, frames_after);
    check_word("FRAMES under MBIST with CTRL.RUN set", frames_after, frames_before);
    read_status(status);
    check_word("STATUS.RUNNING under MBIST", status[2], 1'b0);
    spi_write(REG_CTRL, 32'h0);
    leave_mbist();

    // the queue drains in order once MBIST is left
    read_status(status);
    check_word("STATUS.BIST after MBIST is left", status[7], 1'b0);
    check_word("STATUS queue entries after MBIST is left", status[6:4], 3'd0);
    check_register(REG_AG0_BASE, 32'h1FF, 32'h0AB, "AG0_BASE committed after MBIST");
    check_register(REG_AG0_BASE + 1, 32'h1FF, 32'h0CD, "AG0_LEN committed after MBIST");
    check_register(REG_AG0_BASE + 2, 32'h1FF, 32'h012, "AG0_PTR committed after MBIST");
    check_register(REG_AG0_BASE + 4, 32'h1FF, 32'h034, "AG1_BASE committed after MBIST");
    check_register(REG_AG0_BASE + 5, 32'h1FF, 32'h000, "AG1_LEN dropped by the full queue");
    spi_write(REG_AG0_BASE, 32'h0);
    spi_write(REG_AG0_BASE + 1, 32'h0);
    spi_write(REG_AG0_BASE + 2, 32'h0);
    spi_write(REG_AG0_BASE + 4, 32'h0);

    // operation resumes once the memories are loaded again
    read_case(name);
    load_host(16'h0000);
    start_program_mid_stream(32'h0);
    finish_case(1'b1);

    // trst_n during a scan while the core runs
    restart_chip();
    read_case("iir9");
    load_host(16'h0000);
    start_program_with_stream(32'h0);
    wait_frames_done(2);
    wait_position(100);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (i = 0; i < 12; i = i + 1)
      tap_clock(1'b0, 1'b1, bit_out);
    tap_reset_trst(100.0);
    read_idcode("right after trst_n during a scan");
    finish_case(1'b1);

    bist_meets_program();
  endtask

  // What the checkers on the SRAM ports saw. make sram-check binds them
  // (satipo_tb_macro_check.vh), and +sram_check makes them required.
  integer    sram_ports;
  reg        sram_check;
  integer    macro_bist_rises;
  real       macro_bist_rise_ns;
  real       macro_bist_fall_ns;
  integer    fetch_count;
  real       fetch_first_ns;
  real       fetch_last_ns;
  real       program_write_last_ns;
  reg [31:0] output_word [0:255];
  reg        output_written [0:255];
  integer    coef_writes;
  reg [8:0]  coef_write_address [0:15];
  reg [31:0] coef_write_data [0:15];
  real       coef_write_ns [0:15];

  initial begin
    sram_ports = 0;
    sram_check = $test$plusargs("sram_check");
    clear_macro_records();
  end

  task automatic clear_macro_records;
    integer i;
    macro_bist_rises = 0;
    macro_bist_rise_ns = -1.0;
    macro_bist_fall_ns = -1.0;
    fetch_count = 0;
    fetch_first_ns = -1.0;
    fetch_last_ns = -1.0;
    program_write_last_ns = -1.0;
    for (i = 0; i < 256; i = i + 1)
      output_written[i] = 1'b0;
    coef_writes = 0;
  endtask

  // MBIST is loaded about 500 instructions into the program of input frame 0
  // of wbstall, which writes outputs, taps and state up to its end, with two
  // coefficient writes queued behind the program and a third sent during
  // March C-. The program must finish first, bit-exact in the output buffer,
  // and BIST_EN must rise only after its last write. The queued writes
  // commit in order once MBIST is left. The output frame of this program
  // falls inside MBIST and is sent as 0, so the fetches and writes are
  // judged as the checkers on the SRAM ports saw them, in make sram-check.
  // At the pins the counters show that the program ran to its end.
  localparam [8:0]  QUEUED_ADDRESS = 9'h1F0;
  localparam [31:0] QUEUED_FIRST   = 32'h1357_9BDF;
  localparam [31:0] QUEUED_SECOND  = 32'h2468_ACE0;
  localparam [31:0] QUEUED_THIRD   = 32'hFDB9_7531;
  localparam integer BIST_INSTRUCTION = 500;

  task automatic bist_meets_program;
    reg [63:0] value;
    reg [31:0] status;
    real program_ns;
    real burst_ns;
    real scan_ns;
    real end_ns;
    integer instruction;
    integer channel;
    integer wrong;
    integer polls;
    integer rise_cycles;

    if (sram_check)
      check_word("SRAM ports with a checker bound", sram_ports, 13);
    restart_chip();
    read_case("wbstall");
    load_host(16'h0000);
    clear_macro_records();
    start_program_with_stream(32'h0);
    watchdog_extend(1.0e6);

    // The first queued word lands 0.5 us into the program and the second
    // about 3.7 us in. The Update-IR of MBIST comes about ten tck periods
    // after the scan starts.
    wait_position(100);
    program_ns = frame_start_ns[0] + 512.0 * bclk_period + 45.0 * clk_period;
    burst_ns = program_ns + 500.0 - (SPI_LEAD_NS + 24.0 * 2.0 * SPI_HALF_NS + SPI_WORD_NS - SPI_HALF_NS);
    scan_ns = program_ns + (3.0 + BIST_INSTRUCTION) * clk_period - 10.0 * tck_period;
    burst_buffer[0] = QUEUED_FIRST;
    burst_buffer[1] = QUEUED_SECOND;
    #(burst_ns - $realtime);
    fork
      spi_write_burst(16'h1000 + QUEUED_ADDRESS, 2);
      begin
        #(scan_ns - $realtime);
        load_instruction(IR_MBIST, "MBIST while a program runs");
        forget_memories();
        bist_enter_ns = last_update_ns;
        bist_leave_ns = -1.0;
        case_base = -1;
        if (sram_ports > 0) begin
          instruction = $rtoi((last_update_ns - fetch_first_ns) / clk_period) - 3;
          $display("satipo_tb: MBIST loaded at instruction %0d of the program", instruction);
          check_true($sformatf("MBIST loaded at instruction %0d, within 100 of %0d", instruction, BIST_INSTRUCTION),
                     fetch_first_ns > 0.0 && instruction > BIST_INSTRUCTION - 100 && instruction < BIST_INSTRUCTION + 100);
        end

        // start at once, so that March C- waits for the program
        dr_scan(64'h1, 13, value);
        check_word("MBIST register as start is written during the program", value[12:0], 13'h0);
      end
    join

    // the third write, landing while March C- runs
    end_ns = program_ns + info[2] * clk_period;
    #(end_ns + 5000.0 - $realtime);
    read_status(status);
    check_word("STATUS BIST, RUNNING and queue entries after the program", status & 32'hF4, 32'hA0);
    spi_write(16'h1000 + QUEUED_ADDRESS, QUEUED_THIRD);
    dr_scan(64'h1, 13, value);
    check_word("MBIST done after the third write", value[1], 1'b0);
    read_status(status);
    check_word("STATUS queue entries and QOVF during March C-", status & 32'h72, 32'h30);

    polls = 0;
    while (value[1] !== 1'b1 && polls < 100) begin
      dr_scan(64'h1, 13, value);
      polls = polls + 1;
    end
    check_true("MBIST done rises after a program", value[1] === 1'b1);
    check_word("MBIST fail flags after a program", value[12:2], 11'h0);
    if (sram_ports > 0)
      check_word("coefficient writes while MBIST is loaded", coef_writes, 0);
    leave_mbist();
    #(2000.0);

    // counters of the program, and the queue after MBIST
    spi_read_burst(REG_MACS, 4);
    check_word("MACS of the program that MBIST met", burst_buffer[0], info[1]);
    check_word("CYCLES of the program that MBIST met", burst_buffer[1], info[2]);
    check_word("FRAMES with MBIST met by the first program", burst_buffer[2], 32'd1);
    check_word("HOLDS of the program that MBIST met", burst_buffer[3], info[3]);
    read_status(status);
    check_word("STATUS BIST, queue entries, QOVF and OVERRUN after MBIST", status & 32'hF3, 32'h0);
    if (sram_ports == 0)
      return;

    // the program ended before BIST_EN rose on every macro port
    rise_cycles = $rtoi((macro_bist_rise_ns - fetch_first_ns) / clk_period + 0.5);
    $display("satipo_tb: BIST_EN rose %0d core cycles after the first fetch, the program's CYCLES is %0d",
             rise_cycles, info[2]);
    check_word("SRAM ports whose BIST_EN rose", macro_bist_rises, 13);
    check_word("instructions fetched before BIST_EN rose", fetch_count, 2048);
    check_true("last fetch before BIST_EN rose", fetch_last_ns < macro_bist_rise_ns);
    check_true("last program write before BIST_EN rose", program_write_last_ns > 0.0 && program_write_last_ns < macro_bist_rise_ns);
    check_true($sformatf("BIST_EN rose %0d cycles after the program started, not before its end (CYCLES %0d)",
                         rise_cycles, info[2]), rise_cycles >= info[2]);

    // the program's output half as written to the buffer
    wrong = 0;
    for (channel = 0; channel < 128; channel = channel + 1) begin
      checks = checks + 1;
      if (output_written[channel] !== 1'b1 || output_word[channel] !== frames_out[channel]) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          fail($sformatf("output buffer channel %0d of the program that MBIST met: expected 0x%08h, got 0x%08h%s",
                         channel, frames_out[channel], output_word[channel],
                         output_written[channel] === 1'b1 ? "" : " (never written)"));
      end
    end

    // the queued writes in order at the coefficient memory
    check_word("queued coefficient writes committed after MBIST", coef_writes, 3);
    check_true("first queued write commits after BIST_EN falls", coef_writes > 0 && coef_write_ns[0] > macro_bist_fall_ns);
    check_word("first queued write", {coef_write_address[0], coef_write_data[0]}, {QUEUED_ADDRESS, QUEUED_FIRST});
    check_word("second queued write", {coef_write_address[1], coef_write_data[1]}, {QUEUED_ADDRESS + 9'd1, QUEUED_SECOND});
    check_word("third queued write", {coef_write_address[2], coef_write_data[2]}, {QUEUED_ADDRESS, QUEUED_THIRD});
    check_true("queued writes commit one per cycle in order",
               coef_write_ns[0] < coef_write_ns[1] && coef_write_ns[1] < coef_write_ns[2]);
  endtask

  // rst_n low for low_ns with the bench checking the host lines meanwhile
  task automatic reset_pulse_checked(input real low_ns, input string what);
    real start;
    start = $realtime;
    rst_n = 1'b0;
    #(20.0);
    check_irq_released({"rst_n low, ", what});
    if (spi_cs_n === 1'b1)
      check_miso_released({"rst_n low, ", what});
    #(low_ns - ($realtime - start));
    rst_n = 1'b1;
  endtask

  task automatic check_reset_registers(input string what);
    integer i;
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, {"ID ", what});
    spi_read_burst(REG_CTRL, 6);
    for (i = 0; i < 6; i = i + 1)
      check_word($sformatf("register 0x%h %s", REG_CTRL + i, what), burst_buffer[i], 32'h0);
    spi_read_burst(REG_AG0_BASE, 11);
    for (i = 0; i < 11; i = i + 1)
      check_word($sformatf("register 0x%h %s", REG_AG0_BASE + i, what), burst_buffer[i], 32'h0);
  endtask

  // rst_n while a program is in its pipeline tail, the eight core cycles from
  // its last issue to its end. A tail kept through the reset would end a
  // program after the release and step the generator pointers. The program
  // starts 3 to 4 core cycles after the position 7 edge, so its tail lies
  // about CYCLES - 5 to CYCLES + 3 cycles after that edge, with CYCLES taken
  // from the program before. The falls come at CYCLES - 3, - 1 and + 1, so
  // that a start one cycle off still leaves two of them in the tail. A
  // program too long to end before position 480 makes the fall come at once.
  task automatic reset_in_program_tail;
    integer attempt;
    real fall_ns;
    reg [31:0] cycles;
    spi_write(REG_CTRL, CTRL_RUN);
    wait_position(511);
    wait_position(480);
    spi_read(REG_CYCLES, cycles);
    for (attempt = 0; attempt < 3; attempt = attempt + 1) begin
      if (attempt > 0) begin
        spi_write(REG_CTRL, CTRL_RUN);
        wait_position(511);
        wait_position(20);
      end
      fall_ns = frame_start_ns[tdm_frame % 1024] + 7.0 * bclk_period
                + (cycles - 3.0 + 2.0 * attempt) * clk_period;
      if (fall_ns > $realtime)
        #(fall_ns - $realtime);
      tdm_renumber_after = $realtime + 200.0 + 3.0 * bclk_period;
      tdm_renumber = 1'b1;
      reset_pulse_checked(200.0, $sformatf("in a program tail, attempt %0d", attempt));
      #(100.0);
      check_reset_registers($sformatf("after rst_n in a program tail, attempt %0d", attempt));
    end
  endtask

  task automatic test_resets;
    reg [31:0] word;
    reg [31:0] ignored;
    integer i;

    // Random start: every input toggles at random, test mode included. The
    // pulses are shorter than the minimum, so nothing is judged until both
    // resets have been applied at full length.
    tdo_check = 1'b0;
    reset_output_check = 1'b0;
    watchdog_extend(2.0e6);
    for (i = 0; i < 40; i = i + 1) begin
      random_word(word);
      rst_n = word[0];
      trst_n = word[1];
      test_mode = word[2];
      scan_en = word[3];
      tms = word[4];
      tdi = word[5];
      spi_sclk = word[6];
      spi_cs_n = word[7];
      spi_mosi = word[8];
      tdm_fsync = word[9];
      tdm_in = word[17:10];
      other_irq_low = word[18];
      other_miso_en = word[19];
      other_miso = word[20];
      #(20.0 + 40.0 * random_real());
    end

    // both resets at their minimum length, trst_n inside rst_n
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    tdm_fsync = 1'b0;
    tdm_in = 8'h00;
    other_irq_low = 1'b0;
    other_miso_en = 1'b0;
    fork
      reset_pulse_checked(200.0, "with trst_n");
      begin
        #(30.0);
        tap_reset_trst(100.0);
        read_idcode("right after trst_n with rst_n");
      end
      begin
        #(300.0);
        check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID 100 ns after rst_n rises");
      end
    join
    tdo_check = 1'b1;
    reset_output_check = 1'b1;
    check_reset_registers("after both resets");
    check_tdo_released("after the reset scans");

    // rst_n alone, in the middle of an SPI write, a JTAG scan and TDM traffic
    tdm_start();
    wait_frames_done(2);
    wait_position(150);
    spi_check_miso = 1'b0;
    fork
      begin
        spi_select();
        spi_bits(32'h02, 8, 1'b0, ignored);
        spi_bits(32'h2001, 16, 1'b0, ignored);
        spi_bits(CTRL_IRQ_OVR | CTRL_IRQ_QOV, 32, 1'b0, ignored);
        spi_deselect();
      end
      begin
        #(1200.0);
        tdm_renumber_after = $realtime + 200.0 + 3.0 * bclk_period;
        tdm_renumber = 1'b1;
        reset_pulse_checked(200.0, "alone during SPI and TDM traffic");
      end
      read_idcode("across rst_n");
    join
    spi_check_miso = 1'b1;
    check_reset_registers("after an SPI write cut by rst_n");
    wait_frames_done(3);
    reset_in_program_tail();
  endtask

  // The release of rst_n steps through one bit clock period in core clock
  // steps. Each time the host writes CTRL.RUN 100 ns after the release, the
  // first frame sync comes at the third bit clock edge, and the programs of
  // frames 0 and 1 must report halves 0 and 1.
  task automatic release_steps;
    integer step;
    for (step = 0; step < 5; step = step + 1) begin
      watchdog_extend(500.0e3);
      tdm_stop();
      @(posedge tdm_bclk);
      #((step + 0.37) * clk_period + 6.0 * bclk_period - 200.0);
      reset_pulse_checked(200.0, $sformatf("release step %0d", step));
      fork
        tdm_start_at_edge(3);
        begin
          #(100.0);
          spi_write(REG_CTRL, CTRL_RUN);
        end
      join
      wait_frames_done(1);
      wait_position(100);
      spi_read_burst(REG_STATUS, 4);
      check_word($sformatf("STATUS RUNNING and HALF in frame 1, release step %0d", step), burst_buffer[0] & 32'hC, 32'h4);
      check_word($sformatf("FRAMES in frame 1, release step %0d", step), burst_buffer[3], 32'd1);
      wait_position(100);
      spi_read_burst(REG_STATUS, 4);
      check_word($sformatf("STATUS RUNNING and HALF in frame 2, release step %0d", step), burst_buffer[0] & 32'hC, 32'hC);
      check_word($sformatf("FRAMES in frame 2, release step %0d", step), burst_buffer[3], 32'd2);
      wait_frames_done(3);
    end
    check_register(REG_STATUS, 32'h3, 32'h0, "no OVERRUN or QOVF after the release steps");
  endtask

  // Reset values, x-free outputs and the SPI framing rules
  task automatic test_registers;
    reg [31:0] ignored;
    reg [8:0] generator_expected [0:10];
    integer i;
    watchdog_extend(3.0e6);
    power_up();
    check_true("tdm_out known after reset", ^tdm_out !== 1'bx);
    check_irq_released("after reset");
    check_miso_released("after reset");
    check_tdo_released("after reset");
    check_reset_registers("after reset");

    // unmapped addresses read 0 and ignore writes
    check_register(16'h2007, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'h200F, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'h2013, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'h2017, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'h201B, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'h201C, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'h3000, 32'hFFFFFFFF, 32'h0, "unmapped");
    check_register(16'hFFFF, 32'hFFFFFFFF, 32'h0, "unmapped");
    spi_write(16'h2013, 32'h1FF);
    check_register(16'h2013, 32'hFFFFFFFF, 32'h0, "unmapped after a write");

    // read-write and read-only registers
    spi_write(REG_CTRL, CTRL_IRQ_OVR | CTRL_IRQ_QOV);
    check_register(REG_CTRL, 32'h7, CTRL_IRQ_OVR | CTRL_IRQ_QOV, "CTRL");
    check_irq_released("enables set, no flag");
    spi_write(REG_CTRL, 32'h0);
    check_register(REG_CTRL, 32'h7, 32'h0, "CTRL cleared");
    spi_write(REG_ID, 32'h0);
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    spi_write(REG_MACS, 32'h1234);
    check_register(REG_MACS, 32'hFFFFFFFF, 32'h0, "MACS after a write");
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    check_register(REG_STATUS, 32'hFF, 32'h0, "STATUS after writing ones");

    // bursts step the address
    burst_buffer[0] = 32'h1FF;
    burst_buffer[1] = 32'h155;
    burst_buffer[2] = 32'h0AA;
    spi_write_burst(REG_AG0_BASE, 3);
    spi_write(REG_AG0_BASE + 9, 32'hFFFFFFFF);
    spi_read_burst(REG_AG0_BASE, 11);
    check_word("AG0_BASE by burst", burst_buffer[0] & 32'h1FF, 32'h1FF);
    check_word("AG0_LEN by burst", burst_buffer[1] & 32'h1FF, 32'h155);
    check_word("AG0_PTR by burst", burst_buffer[2] & 32'h1FF, 32'h0AA);
    check_word("AG1_BASE untouched", burst_buffer[4] & 32'h1FF, 32'h0);
    check_word("AG2_LEN keeps bits 8:0", burst_buffer[9] & 32'h1FF, 32'h1FF);

    // a BASE or LEN write leaves the pointer alone
    spi_write(REG_AG0_BASE + 6, 32'h0A5);
    spi_write(REG_AG0_BASE + 5, 32'h15A);
    spi_write(REG_AG0_BASE + 4, 32'h033);
    spi_read_burst(REG_AG0_BASE, 11);
    generator_expected[0] = 9'h1FF;
    generator_expected[1] = 9'h155;
    generator_expected[2] = 9'h0AA;
    generator_expected[3] = 9'h000;
    generator_expected[4] = 9'h033;
    generator_expected[5] = 9'h15A;
    generator_expected[6] = 9'h0A5;
    generator_expected[7] = 9'h000;
    generator_expected[8] = 9'h000;
    generator_expected[9] = 9'h1FF;
    generator_expected[10] = 9'h000;
    for (i = 0; i < 11; i = i + 1)
      check_word($sformatf("register 0x%h after writes in another order", REG_AG0_BASE + i),
                 burst_buffer[i] & 32'h1FF, generator_expected[i]);

    spi_read_burst(REG_ID, 2);
    check_word("ID by burst", burst_buffer[0], ID_VALUE);
    check_word("CTRL by burst", burst_buffer[1] & 32'h7, 32'h0);

    // a word cut short is discarded
    spi_select();
    spi_bits(32'h02, 8, 1'b1, ignored);
    spi_bits(REG_CTRL, 16, 1'b1, ignored);
    spi_bits(CTRL_IRQ_QOV >> 1, 31, 1'b1, ignored);
    spi_deselect();
    check_register(REG_CTRL, 32'h7, 32'h0, "CTRL after a word cut at 31 bits");
    spi_select();
    spi_bits(32'h02, 8, 1'b1, ignored);
    spi_bits(REG_AG0_BASE, 16, 1'b1, ignored);
    spi_bits(32'h011, 32, 1'b1, ignored);
    spi_bits(32'h022, 20, 1'b1, ignored);
    spi_deselect();
    check_register(REG_AG0_BASE, 32'h1FF, 32'h011, "AG0_BASE before a cut word");
    check_register(REG_AG0_BASE + 1, 32'h1FF, 32'h155, "AG0_LEN after a cut word");

    // Other commands are ignored up to spi_cs_n. A read of ID first leaves
    // the chip's address at CTRL, and every 32 bits after the command would
    // set CTRL bits if they were taken as a word.
    for (i = 0; i < 3; i = i + 1) begin
      spi_read(REG_ID, ignored);
      spi_select();
      spi_bits((i == 0) ? 32'h03 : (i == 1) ? 32'h0A : 32'h82, 8, 1'b1, ignored);
      spi_bits(REG_CTRL, 16, 1'b1, ignored);
      spi_bits(32'h00060006, 32, 1'b1, ignored);
      spi_bits(32'h00060006, 32, 1'b1, ignored);
      spi_deselect();
      check_register(REG_CTRL, 32'h7, 32'h0, $sformatf("CTRL after ignored command %0d", i));
    end
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after ignored commands");
  endtask
