// Checker on each port of every kit SRAM, bound by module name (make sram-check)

module satipo_tb_macro_port (
    input wire        clock,
    input wire        enable,
    input wire        write,
    input wire [8:0]  address,
    input wire [31:0] data,
    input wire        bist_enable,
    input wire        bist_access
);

  string     where;
  integer    skew;
  reg        is_fetch;
  reg        is_coef0;
  reg        is_output;
  reg        is_program_write;
  reg [15:0] bist_history;
  integer    edges;
  reg        access_before;
  reg        change_before;
  reg        access;
  reg        bist_now;
  reg        bist_last;
  reg        change;

  function automatic reg contains(input string text, input string part);
    integer i;
    begin
      contains = 1'b0;
      for (i = 0; i + part.len() <= text.len(); i = i + 1)
        if (text.substr(i, i + part.len() - 1) == part)
          contains = 1'b1;
    end
  endfunction

  initial begin
    where = $sformatf("%m");
    if (!$value$plusargs("bist_check_skew=%d", skew))
      skew = 0;
    if (skew < 0 || skew > 14)
      skew = 0;
    is_fetch = contains(where, "u_cstore");
    is_coef0 = contains(where, "u_coef0");
    is_output = contains(where, "u_aout") && contains(where, "port_b");
    is_program_write = contains(where, "u_state") || contains(where, "u_tap0") || contains(where, "u_tap1") || is_output;
    bist_history = 16'h0;
    edges = 0;
    access_before = 1'b0;
    change_before = 1'b0;
    satipo_tb.sram_ports = satipo_tb.sram_ports + 1;
  end

  // No access on either side of a BIST_EN change. The macro takes BIST_EN
  // at a clock edge, so the edges before, at and after the first edge with
  // the new level must carry no memory enable. +bist_check_skew=N delays
  // the check's view of BIST_EN by N edges, to show that the check fails.
  always @(posedge clock) begin
    access = (enable | bist_access) === 1'b1;
    bist_history = {bist_history[14:0], bist_enable};
    edges = edges + 1;
    bist_now = bist_history[skew];
    bist_last = bist_history[skew + 1];
    change = edges > skew + 1 && (bist_now ^ bist_last) === 1'b1;
    if (change) begin
      satipo_tb.checks = satipo_tb.checks + 1;
      if (access)
        satipo_tb.fail($sformatf("%s: memory access in the cycle in which BIST_EN %s", where, bist_now ? "rises" : "falls"));
      else if (access_before)
        satipo_tb.fail($sformatf("%s: memory access in the cycle before BIST_EN %s", where, bist_now ? "rises" : "falls"));
    end
    if (change_before && access)
      satipo_tb.fail($sformatf("%s: memory access in the cycle after BIST_EN %s", where, bist_last ? "rises" : "falls"));
    access_before = access;
    change_before = change;

    // records for the runs
    if (edges > 1 && bist_history[1:0] == 2'b01) begin
      satipo_tb.macro_bist_rises = satipo_tb.macro_bist_rises + 1;
      if (satipo_tb.macro_bist_rise_ns < 0.0)
        satipo_tb.macro_bist_rise_ns = $realtime;
    end
    if (edges > 1 && bist_history[1:0] == 2'b10)
      satipo_tb.macro_bist_fall_ns = $realtime;
    if (bist_enable === 1'b0 && enable === 1'b1) begin
      if (is_fetch && write !== 1'b1) begin
        if (satipo_tb.fetch_count == 0 || $realtime - satipo_tb.fetch_last_ns > 100.0) begin
          satipo_tb.fetch_first_ns = $realtime;
          satipo_tb.fetch_count = 0;
        end
        satipo_tb.fetch_count = satipo_tb.fetch_count + 1;
        satipo_tb.fetch_last_ns = $realtime;
      end
      if (is_program_write && write === 1'b1)
        satipo_tb.program_write_last_ns = $realtime;
      if (is_output && write === 1'b1) begin
        satipo_tb.output_word[address[7:0]] = data;
        satipo_tb.output_written[address[7:0]] = 1'b1;
      end
      if (is_coef0 && write === 1'b1 && satipo_tb.coef_writes < 16) begin
        satipo_tb.coef_write_address[satipo_tb.coef_writes] = address;
        satipo_tb.coef_write_data[satipo_tb.coef_writes] = data;
        satipo_tb.coef_write_ns[satipo_tb.coef_writes] = $realtime;
        satipo_tb.coef_writes = satipo_tb.coef_writes + 1;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist satipo_tb_macro_port u_port_a (
    .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .address (A_ADDR), .data (A_DIN[31:0]),
    .bist_enable (A_BIST_EN), .bist_access (A_BIST_MEN));

bind RM_IHPSG13_1P_512x32_c2_bm_bist satipo_tb_macro_port u_port_a (
    .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .address (A_ADDR), .data (A_DIN),
    .bist_enable (A_BIST_EN), .bist_access (A_BIST_MEN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist satipo_tb_macro_port u_port_a (
    .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .address ({1'b0, A_ADDR}), .data (A_DIN),
    .bist_enable (A_BIST_EN), .bist_access (A_BIST_MEN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist satipo_tb_macro_port u_port_b (
    .clock (B_CLK), .enable (B_MEN), .write (B_WEN), .address ({1'b0, B_ADDR}), .data (B_DIN),
    .bist_enable (B_BIST_EN), .bist_access (B_BIST_MEN));
