// Memory BIST of satipo_chip started and read back through the TAP
`timescale 1ns/1ps

module mbist_tb;

    localparam real CLK_HALF = 4.340;
    localparam real BCLK_HALF = 20.345;
    localparam real TCK_HALF = 50.0;
    localparam real RST_LENGTH = 200.0;
    localparam real TRST_LENGTH = 100.0;

    localparam [3:0] CODE_MBIST = 4'b1000;
    localparam integer MACROS = 11;

    // March C- takes about 5,200 core cycles (45 us), so the first poll comes
    // after 40 us and the last about 200 us after start.
    localparam integer RUN_IDLE = 400;
    localparam integer POLL_IDLE = 20;
    localparam integer POLL_LIMIT = 40;
    localparam real WATCHDOG = 500000.0;

    reg         clk;
    reg         tdm_bclk;
    reg         tck;
    reg         tms;
    reg         tdi;
    reg         trst_n;
    reg         rst_n;
    wire [7:0]  tdm_out;
    wire        spi_miso;
    wire        irq_n;
    wire        tdo;

    reg  [8*9:1]  macro_name [0:MACROS-1];
    reg  [10:0]   expected;
    reg  [3:0]    captured_ir;
    reg  [12:0]   value;
    reg  [12:0]   result;
    reg  [10:0]   flags;
    integer       failures;
    integer       polls;
    integer       index;
    real          start_ns;
    real          done_ns;

    pullup (irq_n);

    satipo_chip u_chip (
        .clk       (clk),
        .tdm_bclk  (tdm_bclk),
        .tdm_fsync (1'b0),
        .tdm_in    (8'd0),
        .tdm_out   (tdm_out),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq_n     (irq_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .trst_n    (trst_n),
        .rst_n     (rst_n)
    );

    // Clock-to-Q delays of a netlist's flops, empty for the RTL
    `include "mbist_delays.vh"

    // clocks, free running from time 0
    initial clk = 1'b0;
    always #(CLK_HALF) clk = ~clk;

    initial tdm_bclk = 1'b0;
    always #(BCLK_HALF) tdm_bclk = ~tdm_bclk;

    initial tck = 1'b0;
    always #(TCK_HALF) tck = ~tck;

    initial begin
        #(WATCHDOG);
        $display("MBIST FAIL bench ran past %0.0f us", WATCHDOG / 1000.0);
        $finish;
    end

    task report;
        input [8*64-1:0] what;
        begin
            $display("FAIL %0t: %0s", $realtime, what);
            failures = failures + 1;
        end
    endtask

    // JTAG host: tms and tdi change on the falling edge, tdo is taken on the
    // rising edge
    task tap_step;
        input value_tms;
        input value_tdi;
        begin
            @(negedge tck);
            tms = value_tms;
            tdi = value_tdi;
        end
    endtask

    task tap_idle;
        input integer count;
        integer step;
        begin
            for (step = 0; step < count; step = step + 1) begin
                tap_step(1'b0, 1'b0);
            end
        end
    endtask

    // Run-Test/Idle to Run-Test/Idle
    task ir_scan;
        input  [3:0] code;
        output [3:0] captured;
        integer bit_index;
        begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                tap_step(bit_index == 3, code[bit_index]);
                @(posedge tck);
                captured[bit_index] = tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    task dr_scan;
        input  [12:0] data_in;
        output [12:0] data_out;
        integer bit_index;
        begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin
                tap_step(bit_index == 12, data_in[bit_index]);
                @(posedge tck);
                data_out[bit_index] = tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    initial begin
        macro_name[0] = "u_cstore0";
        macro_name[1] = "u_cstore1";
        macro_name[2] = "u_cstore2";
        macro_name[3] = "u_cstore3";
        macro_name[4] = "u_coef0";
        macro_name[5] = "u_coef1";
        macro_name[6] = "u_state";
        macro_name[7] = "u_tap0";
        macro_name[8] = "u_tap1";
        macro_name[9] = "u_ain";
        macro_name[10] = "u_aout";

        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b1;
        rst_n = 1'b1;
        failures = 0;
        result = 13'bx;
        $timeformat(-9, 1, " ns", 1);
        if (!$value$plusargs("expect_fail=%h", expected)) begin
            expected = 11'h000;
        end
        $display("mbist: expected fail flags 0x%03h", expected);

        // both resets together
        #(300.0);
        rst_n = 1'b0;
        trst_n = 1'b0;
        #(TRST_LENGTH);
        trst_n = 1'b1;
        #(RST_LENGTH - TRST_LENGTH);
        rst_n = 1'b1;
        #(1000.0);

        // MBIST instruction, then time for the TDM side to halt
        tap_step(1'b0, 1'b0);
        ir_scan(CODE_MBIST, captured_ir);
        if (captured_ir !== 4'b0001) report("IR capture not 0001");
        tap_idle(20);

        dr_scan(13'h0000, value);
        if (value !== 13'h0000) report("MBIST register not 0 before start");

        // start goes to 1 at Update-DR
        dr_scan(13'h0001, value);
        if (value !== 13'h0000) report("MBIST register not 0 as start is written");
        start_ns = $realtime;
        tap_idle(RUN_IDLE);

        // Every poll writes start 1 again, because a 0 would clear done.
        polls = 0;
        while (polls < POLL_LIMIT && result === 13'bx && failures == 0) begin
            dr_scan(13'h0001, value);
            polls = polls + 1;
            if (^value === 1'bx) begin
                report("unknown bit in the MBIST register");
            end else if (value[0] !== 1'b1) begin
                report("start not held at 1");
            end else if (value[1] === 1'b1) begin
                result = value;
                done_ns = $realtime;
            end else if (value[12:2] !== 11'h000) begin
                report("fail flags not gated while done is 0");
            end else begin
                tap_idle(POLL_IDLE);
            end
        end

        if (failures == 0 && result === 13'bx) begin
            report("done did not rise");
        end

        // the result must hold for another read
        if (failures == 0) begin
            dr_scan(13'h0001, value);
            if (value !== result) report("MBIST register changed after done");
            $display("mbist: done after %0.1f us, %0d polls, register 0x%04h",
                     (done_ns - start_ns) / 1000.0, polls, result);
        end

        flags = result[12:2];
        for (index = 0; index < MACROS; index = index + 1) begin
            $display("mbist: %-9s fail %b expected %b %0s", macro_name[index], flags[index], expected[index],
                     flags[index] === expected[index] ? "ok" : "WRONG");
        end

        if (failures == 0 && flags === expected) begin
            $display("MBIST PASS fail flags 0x%03h as expected, done after %0.1f us",
                     flags, (done_ns - start_ns) / 1000.0);
        end else begin
            $display("MBIST FAIL fail flags 0x%03h, expected 0x%03h, %0d bench failures", flags, expected, failures);
        end
        $finish;
    end

endmodule
