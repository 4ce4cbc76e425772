// IEEE 1149.1 TAP controller with its instruction register and the
// bypass, identification and memory BIST data registers. The boundary
// register sits outside and is driven by the capture, shift and update
// enables below. Everything runs on tck. Update stages and tdo change on the
// falling edge, shift stages on the rising edge.
module satipo_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    output wire        tdo_enable,
    output wire        test_logic_reset,
    output wire        boundary_capture,
    output wire        boundary_shift,
    output wire        boundary_update,
    input  wire        boundary_tdo,
    output wire        extest,
    output wire        mbist_select,
    output wire        mbist_start,
    input  wire        mbist_done,
    input  wire [10:0] mbist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] CODE_EXTEST = 4'b0000;
    localparam [3:0] CODE_IDCODE = 4'b0001;
    localparam [3:0] CODE_SAMPLE = 4'b0010;
    localparam [3:0] CODE_MBIST  = 4'b1000;

    localparam [31:0] IDCODE_VALUE = 32'h15A70001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction_shift;
    reg  [3:0]  instruction;
    reg         extest_selected;
    reg         mbist_selected;
    reg         bypass;
    reg  [31:0] identification;
    reg  [12:0] bist_register;
    reg         start;
    reg         tdo_data;
    reg         tdo_drive;
    reg         dr_out;
    reg         capture_boundary;

    wire        done_sync;
    wire        select_boundary;
    wire        select_idcode;
    wire        select_mbist;
    wire        select_bypass;
    wire        in_reset;
    wire        capture_dr;
    wire        shift_dr;
    wire        update_dr;
    wire        capture_ir;
    wire        shift_ir;
    wire        update_ir;

    // controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          next_state = TEST_LOGIC_RESET;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    assign in_reset = (state == TEST_LOGIC_RESET);
    assign capture_dr = (state == CAPTURE_DR);
    assign shift_dr = (state == SHIFT_DR);
    assign update_dr = (state == UPDATE_DR);
    assign capture_ir = (state == CAPTURE_IR);
    assign shift_ir = (state == SHIFT_IR);
    assign update_ir = (state == UPDATE_IR);

    // instruction register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'd0;
        end else if (capture_ir) begin
            instruction_shift <= 4'b0001;
        end else if (shift_ir) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // The decoded EXTEST and MBIST levels get flip-flops of their own,
    // because they leave tck for the pads and the clk synchronizer.
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= CODE_IDCODE;
            extest_selected <= 1'b0;
            mbist_selected <= 1'b0;
        end else if (in_reset) begin
            instruction <= CODE_IDCODE;
            extest_selected <= 1'b0;
            mbist_selected <= 1'b0;
        end else if (update_ir) begin
            instruction <= instruction_shift;
            extest_selected <= (instruction_shift == CODE_EXTEST);
            mbist_selected <= (instruction_shift == CODE_MBIST);
        end
    end

    assign select_boundary = (instruction == CODE_EXTEST) | (instruction == CODE_SAMPLE);
    assign select_idcode = (instruction == CODE_IDCODE);
    assign select_mbist = mbist_selected;
    assign select_bypass = ~select_boundary & ~select_idcode & ~select_mbist;

    // bypass and identification
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass <= 1'b0;
            identification <= 32'd0;
        end else begin
            if (select_bypass & capture_dr) begin
                bypass <= 1'b0;
            end else if (select_bypass & shift_dr) begin
                bypass <= tdi;
            end

            if (select_idcode & capture_dr) begin
                identification <= IDCODE_VALUE;
            end else if (select_idcode & shift_dr) begin
                identification <= {tdi, identification[31:1]};
            end
        end
    end

    // memory BIST register
    satipo_sync u_sync_done (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    // The fail flags come from clk and settle before done rises, so they
    // are captured only behind the synchronized done.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_register <= 13'd0;
        end else if (select_mbist & capture_dr) begin
            bist_register <= {mbist_fail & {11{done_sync}}, done_sync, start};
        end else if (select_mbist & shift_dr) begin
            bist_register <= {tdi, bist_register[12:1]};
        end
    end

    // start is cleared with any other instruction, so a new MBIST session
    // always needs a fresh 0 to 1 change
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start <= 1'b0;
        end else if (in_reset | ~select_mbist) begin
            start <= 1'b0;
        end else if (update_dr) begin
            start <= bist_register[0];
        end
    end

    // The boundary register's capture enable comes from a flip-flop of its
    // own, set on the falling edge inside Capture-DR and read by the cells on
    // the rising edge that ends it. Being a register output, it can be held
    // at 0 in the functional constraints, where the pins' paths into the
    // boundary register are cut (see the functional mode's constraints).
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            capture_boundary <= 1'b0;
        end else begin
            capture_boundary <= select_boundary & capture_dr;
        end
    end

    // tdo
    always @(*) begin
        if (select_boundary) begin
            dr_out = boundary_tdo;
        end else if (select_idcode) begin
            dr_out = identification[0];
        end else if (select_mbist) begin
            dr_out = bist_register[0];
        end else begin
            dr_out = bypass;
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_data <= 1'b0;
            tdo_drive <= 1'b0;
        end else begin
            tdo_data <= shift_ir ? instruction_shift[0] : dr_out;
            tdo_drive <= shift_ir | shift_dr;
        end
    end

    assign tdo = tdo_data;
    assign tdo_enable = tdo_drive;
    assign test_logic_reset = in_reset;
    assign boundary_capture = capture_boundary;
    assign boundary_shift = select_boundary & shift_dr;
    assign boundary_update = select_boundary & update_dr;
    assign extest = extest_selected;
    assign mbist_select = mbist_selected;
    assign mbist_start = start;

endmodule
