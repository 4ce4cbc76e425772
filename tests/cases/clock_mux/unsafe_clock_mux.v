// Test input with a hazard on purpose: the clk1 gate opens as soon as select
// rises, without waiting for the clk0 side's report, so the two gates overlap.
// Otherwise the same as the mux of B2.
module satipo_clock_mux (
    input  wire clk0,
    input  wire rst0_n,
    input  wire clk1,
    input  wire rst1_n,
    input  wire select,
    input  wire test_mode,
    output wire clk_out,
    output wire on_clk0,
    output wire on_clk1
);

    wire request0_sync;
    wire active0_sync;
    wire gated0;
    wire gated1;
    reg  request0;
    reg  enable1;
    reg  active0;
    reg  active1;

    // clk1 side
    satipo_sync u_sync_active0 (
        .clk   (clk1),
        .rst_n (rst1_n),
        .d     (active0),
        .q     (active0_sync)
    );

    always @(posedge clk1 or negedge rst1_n) begin
        if (!rst1_n) begin
            enable1 <= 1'b0;
            active1 <= 1'b0;
        end else begin
            // hazard: opens without waiting for the clk0 side's report
            enable1 <= select;
            active1 <= enable1;
        end
    end

    // request0 has no reset, so a reset that reaches this side only when
    // clk1 starts again cannot drop the request that clk0's side runs on.
    // In reset, select and active1 are low, and it rises at the next edge.
    always @(posedge clk1) begin
        request0 <= ~select & ~active1;
    end

    satipo_clock_gate u_gate1 (
        .CLK     (clk1),
        .GATE    (enable1),
        .SCAN_EN (test_mode),
        .GCLK    (gated1)
    );

    // clk0 side
    satipo_sync u_sync_request0 (
        .clk   (clk0),
        .rst_n (rst0_n),
        .d     (request0),
        .q     (request0_sync)
    );

    always @(posedge clk0 or negedge rst0_n) begin
        if (!rst0_n) begin
            active0 <= 1'b0;
        end else begin
            active0 <= request0_sync;
        end
    end

    satipo_clock_gate u_gate0 (
        .CLK     (clk0),
        .GATE    (request0_sync & ~test_mode),
        .SCAN_EN (1'b0),
        .GCLK    (gated0)
    );

    // combine
    sg13g2_or2_2 u_combine (
        .A (gated0),
        .B (gated1),
        .X (clk_out)
    );

    assign on_clk0 = active0_sync;
    assign on_clk1 = active1;

endmodule
