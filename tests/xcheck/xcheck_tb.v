// Four-state check of satipo_chip's outputs after reset, with every clock running
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_HALF = 4.340;
    localparam real BCLK_HALF = 20.345;
    localparam real TCK_HALF = 50.0;
    localparam real SCLK_HALF = 50.0;
    localparam real RST_LENGTH = 200.0;
    localparam real TRST_LENGTH = 100.0;

    reg         clk;
    reg         tdm_bclk;
    reg         tck;
    reg         tms;
    reg         tdi;
    reg         trst_n;
    reg         rst_n;
    reg         spi_sclk;
    reg         spi_cs_n;
    reg         spi_mosi;
    wire [7:0]  tdm_out;
    wire        spi_miso;
    wire        irq_n;
    wire        tdo;

    reg         armed;
    reg         miso_must_drive;
    reg         miso_may_drive;
    reg         tdo_must_drive;
    integer     failures;
    integer     samples;
    integer     index;
    reg  [31:0] word;

    satipo_chip u_chip (
        .clk       (clk),
        .tdm_bclk  (tdm_bclk),
        .tdm_fsync (1'b0),
        .tdm_in    (8'd0),
        .tdm_out   (tdm_out),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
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

    // clocks, free running from time 0
    initial clk = 1'b0;
    always #(CLK_HALF) clk = ~clk;

    initial tdm_bclk = 1'b0;
    always #(BCLK_HALF) tdm_bclk = ~tdm_bclk;

    initial tck = 1'b0;
    always #(TCK_HALF) tck = ~tck;

    task report;
        input [8*40-1:0] what;
        begin
            if (failures < 20) begin
                $display("FAIL %0t: %0s (tdm_out %b spi_miso %b irq_n %b tdo %b)", $realtime, what,
                         tdm_out, spi_miso, irq_n, tdo);
            end
            failures = failures + 1;
        end
    endtask

    // Outputs are sampled on both core clock edges. No frame sync is sent, so
    // frame 0 never starts and tdm_out must send 0 throughout.
    always @(clk) begin
        if (armed) begin
            samples = samples + 1;
            if (tdm_out !== 8'd0) report("tdm_out not 0");
            if (irq_n === 1'bx) report("irq_n unknown");
            else if (irq_n !== 1'bz) report("irq_n not released");
            if (spi_miso === 1'bx) report("spi_miso unknown");
            if (miso_must_drive && spi_miso === 1'bz) report("spi_miso released while selected");
            if (!miso_may_drive && spi_miso !== 1'bz) report("spi_miso driven while not selected");
            if (tdo === 1'bx) report("tdo unknown");
        end
    end

    // tdo is sampled where a tester samples it, before the rising tck edge
    always @(posedge tck) begin
        if (armed) begin
            if (tdo_must_drive && tdo !== 1'b0 && tdo !== 1'b1) report("tdo not driven in Shift");
            if (!tdo_must_drive && tdo !== 1'bz) report("tdo driven outside Shift");
        end
    end

    task tap_step;
        input value_tms;
        input value_tdi;
        begin
            @(negedge tck);
            tms = value_tms;
            tdi = value_tdi;
        end
    endtask

    task spi_byte;
        input [7:0] value;
        integer bit_index;
        begin
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = value[bit_index];
                #(SCLK_HALF);
                spi_sclk = 1'b1;
                #(SCLK_HALF);
                spi_sclk = 1'b0;
            end
        end
    endtask

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b1;
        rst_n = 1'b1;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        armed = 1'b0;
        miso_must_drive = 1'b0;
        miso_may_drive = 1'b0;
        tdo_must_drive = 1'b0;
        failures = 0;
        samples = 0;
        $timeformat(-9, 1, " ns", 1);

        // both resets together, each held for its minimum length
        #(300.0);
        rst_n = 1'b0;
        trst_n = 1'b0;
        #(TRST_LENGTH);
        trst_n = 1'b1;
        #(RST_LENGTH - TRST_LENGTH);
        armed = 1'b1;
        #(500.0);
        rst_n = 1'b1;
        #(1000.0);

        // IDCODE through Shift-DR, tdo driven for exactly the 32 shift cycles
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (index = 0; index < 32; index = index + 1) begin
            tap_step(index == 31, 1'b0);
            if (index == 0) tdo_must_drive = 1'b1;
            @(posedge tck);
            word[index] = tdo;
        end
        @(negedge tck);
        tdo_must_drive = 1'b0;
        tms = 1'b1;
        tap_step(1'b0, 1'b0);
        $display("xcheck: IDCODE %h", word);

        // SPI read of the ID register; the select reaches spi_miso through a
        // synchronizer, so the bench allows 50 ns each way
        miso_may_drive = 1'b1;
        spi_cs_n = 1'b0;
        #(50.0);
        miso_must_drive = 1'b1;
        #(SCLK_HALF);
        spi_byte(8'h0B);
        spi_byte(8'h20);
        spi_byte(8'h00);
        spi_byte(8'h00);
        for (index = 31; index >= 0; index = index - 1) begin
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            word[index] = spi_miso;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        miso_must_drive = 1'b0;
        spi_cs_n = 1'b1;
        #(50.0);
        miso_may_drive = 1'b0;
        $display("xcheck: SPI ID %h", word);

        #(2000.0);
        if (failures == 0 && samples > 0) begin
            $display("XCHECK PASS %0d samples", samples);
        end else begin
            $display("XCHECK FAIL %0d failures in %0d samples", failures, samples);
        end
        $finish;
    end

endmodule
