// Randomized unit bench of satipo_clock_mux at port A of the TDM buffers (+seed, +trials)
`timescale 1ns/1ps

module clock_mux_tb;

    localparam real HALF0 = 20.345;
    localparam real HALF1 = 4.340;
    localparam real JITTER = 0.02;
    localparam real ROUNDING = 0.002;

    // Edge counts of the settling model. Each one is the number of register
    // stages that a value passes through in the mux before it takes effect.
    localparam integer REQUEST_FILL = 3;
    localparam integer DRAIN_FILL = 3;
    localparam integer ACTIVE0_FILL = 3;
    localparam integer CLK0_FILL = 2;
    localparam integer CLK1_FILL = 3;
    localparam integer REPORT0_FILL = 2;
    localparam integer REPORT1_FILL = 4;
    localparam integer READY_FILL = 3;
    localparam integer SATURATE = 100000;

    localparam integer SELECT_LOW = 0;
    localparam integer SELECT_TRAFFIC = 1;
    localparam integer SELECT_HIGH = 2;

    localparam integer FAULT_EVERY = 8;
    localparam integer SHOWN = 8;

    reg  clk0;
    reg  clk1;
    reg  rst_n;
    reg  select;
    wire rst0_n;
    wire rst1_n;
    wire pins0_n;
    wire pins1_n;
    wire clk_out;
    wire on_clk0;
    wire on_clk1;

    integer seed;
    integer trials;
    integer trial;
    reg     started;
    reg     armed;
    reg [8*32-1:0] scenario;

    // DUT, with one reset synchronizer per clock as in satipo_chip
    satipo_reset_sync u_reset_clk0 (
        .clk        (clk0),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst0_n),
        .rst_pins_n (pins0_n)
    );

    satipo_reset_sync u_reset_clk1 (
        .clk        (clk1),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst1_n),
        .rst_pins_n (pins1_n)
    );

    satipo_clock_mux u_mux (
        .clk0      (clk0),
        .rst0_n    (rst0_n),
        .clk1      (clk1),
        .rst1_n    (rst1_n),
        .select    (select),
        .test_mode (1'b0),
        .clk_out   (clk_out),
        .on_clk0   (on_clk0),
        .on_clk1   (on_clk1)
    );

    // random numbers
    function integer pick;
        input integer low;
        input integer high;
        begin
            pick = low + ({$random(seed)} % (high - low + 1));
        end
    endfunction

    function real pick_real;
        input real low;
        input real high;
        begin
            pick_real = low + (high - low) * ({$random(seed)} % 1000001) / 1000000.0;
        end
    endfunction

    // clocks
    // A clock stops after an edge that leaves it at the held level, and its
    // first edge after the hold comes one half period after the release, so
    // the generators never make a short phase of their own.
    reg clk0_hold;
    reg clk0_level;
    reg clk0_stopped;
    reg clk1_hold;
    reg clk1_level;
    reg clk1_stopped;

    initial begin
        clk0 = 1'b0;
        wait (started === 1'b1);
        #(pick_real(0.0, 2.0 * HALF0));
        forever begin
            if (clk0_hold && clk0 == clk0_level) begin
                clk0_stopped = 1'b1;
                wait (!clk0_hold);
                clk0_stopped = 1'b0;
            end
            #(HALF0 * (1.0 + pick_real(-JITTER, JITTER)));
            clk0 = ~clk0;
        end
    end

    initial begin
        clk1 = 1'b0;
        wait (started === 1'b1);
        #(pick_real(0.0, 2.0 * HALF1));
        forever begin
            if (clk1_hold && clk1 == clk1_level) begin
                clk1_stopped = 1'b1;
                wait (!clk1_hold);
                clk1_stopped = 1'b0;
            end
            #(HALF1 * (1.0 + pick_real(-JITTER, JITTER)));
            clk1 = ~clk1;
        end
    end

    real clk0_time;
    real clk1_time;
    real clk0_rise_time;

    always @(clk0) begin
        clk0_time = $realtime;
        if (clk0 === 1'b1) begin
            clk0_rise_time = $realtime;
        end
    end

    always @(clk1) begin
        clk1_time = $realtime;
    end

    // Settling model
    // These counters follow select and the two clocked resets through the
    // stages of the mux, and are updated with nonblocking assignments like
    // the mux's own registers, so that at coincident edges both see the
    // values from before the edge. A clocked reset clears the counts of its
    // own side at once, as it clears the mux's registers. request_count
    // never looks at rst1_n, because a reset of the clk1 side alone must
    // keep the clk0 side running.
    integer request_count;
    reg     request_low;
    integer drain_count;
    integer clk0_count;
    integer clk1_count;
    integer report0_count;
    integer ready_count;

    always @(posedge clk1) begin
        if (select === 1'b0) begin
            request_count <= (request_count < SATURATE) ? request_count + 1 : request_count;
        end else begin
            request_count <= 0;
        end
        request_low <= (select === 1'b1);
    end

    always @(posedge clk1 or negedge rst1_n) begin
        if (rst1_n !== 1'b1) begin
            clk1_count <= 0;
            report0_count <= 0;
            ready_count <= 0;
        end else begin
            if (select === 1'b1 && drain_count >= DRAIN_FILL) begin
                clk1_count <= (clk1_count < SATURATE) ? clk1_count + 1 : clk1_count;
            end else begin
                clk1_count <= 0;
            end

            if (rst0_n === 1'b1 && clk0_count >= ACTIVE0_FILL) begin
                report0_count <= (report0_count < SATURATE) ? report0_count + 1 : report0_count;
            end else begin
                report0_count <= 0;
            end

            if (on_clk0 === 1'b1 && rst0_n === 1'b1 && clk0_count >= ACTIVE0_FILL) begin
                ready_count <= (ready_count < SATURATE) ? ready_count + 1 : ready_count;
            end else begin
                ready_count <= 0;
            end
        end
    end

    always @(posedge clk0) begin
        if (request_low === 1'b1) begin
            drain_count <= (drain_count < SATURATE) ? drain_count + 1 : drain_count;
        end else begin
            drain_count <= 0;
        end
    end

    always @(posedge clk0 or negedge rst0_n) begin
        if (rst0_n !== 1'b1) begin
            clk0_count <= 0;
        end else if (request_count >= REQUEST_FILL) begin
            clk0_count <= (clk0_count < SATURATE) ? clk0_count + 1 : clk0_count;
        end else begin
            clk0_count <= 0;
        end
    end

    // MBIST clock select
    // A clk1 register, cleared by the core's clocked reset. It may fall at
    // any time, also before a switch to clk1 has completed. It rises only
    // after on_clk0 has been high for three clk1 edges with the clk0 side
    // settled. A rise soon after such an early fall can find on_clk0 still
    // high from before it and open both gates. MBIST keeps that out by
    // waiting for the TDM side's halt acknowledge before it raises select.
    integer select_mode;
    integer select_wait;
    reg     select_early;

    always @(posedge clk1 or negedge rst1_n) begin
        if (rst1_n === 1'b0) begin
            select <= 1'b0;
        end else if (select === 1'b0) begin
            if (select_mode != SELECT_LOW && ready_count >= READY_FILL) begin
                if (select_mode == SELECT_TRAFFIC && select_wait > 0) begin
                    select_wait <= select_wait - 1;
                end else begin
                    select <= 1'b1;
                    if (pick(0, 3) == 0) begin
                        select_early <= 1'b1;
                        select_wait <= pick(0, 20);
                    end else begin
                        select_early <= 1'b0;
                        select_wait <= pick(0, 60);
                    end
                end
            end
        end else if (select_mode == SELECT_LOW) begin
            select <= 1'b0;
        end else if (select_mode == SELECT_TRAFFIC && (select_early || on_clk1 === 1'b1)) begin
            if (select_wait > 0) begin
                select_wait <= select_wait - 1;
            end else begin
                select <= 1'b0;
                select_wait <= pick(0, 60);
            end
        end
    end

    // Failure bookkeeping
    integer phase_failures;
    integer lost0_failures;
    integer lost1_failures;
    integer follow_failures;
    integer report_failures;

    // Phases of clk_out
    // Each edge of clk_out is matched with the clock edge of the same time
    // step. A phase must last at least the shortest half period that the
    // clocks of its two edges can have.
    real    out_time;
    real    out_rise_time;
    reg     out_from0;
    reg     out_from1;
    reg     out_valid;
    real    now;
    real    length;
    real    limit;
    reg     from0;
    reg     from1;
    integer phases;
    integer follow_checked;
    real    shortest_high;
    real    shortest_low;

    always @(clk_out) begin
        now = $realtime;
        from0 = (now == clk0_time);
        from1 = (now == clk1_time);
        if (clk_out === 1'b1) begin
            out_rise_time = now;
        end

        if (armed) begin
            if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
                phase_failures = phase_failures + 1;
                if (phase_failures <= SHOWN) begin
                    $display("FAIL %0.3f ns trial %0d (%0s): clk_out is %b", now, trial, scenario, clk_out);
                end
            end else if (!from0 && !from1) begin
                phase_failures = phase_failures + 1;
                if (phase_failures <= SHOWN) begin
                    $display("FAIL %0.3f ns trial %0d (%0s): clk_out edge with no clock edge", now, trial, scenario);
                end
            end else if (out_valid) begin
                limit = HALF0 * (1.0 - JITTER) - ROUNDING;
                if (from1 || out_from1) begin
                    limit = HALF1 * (1.0 - JITTER) - ROUNDING;
                end
                length = now - out_time;
                phases = phases + 1;
                if (clk_out === 1'b0 && length < shortest_high) begin
                    shortest_high = length;
                end
                if (clk_out === 1'b1 && length < shortest_low) begin
                    shortest_low = length;
                end
                if (length < limit) begin
                    phase_failures = phase_failures + 1;
                    if (phase_failures <= SHOWN) begin
                        $display("FAIL %0.3f ns trial %0d (%0s): %0s phase of %0.3f ns, limit %0.3f ns",
                                 now, trial, scenario, clk_out ? "low" : "high", length, limit);
                    end
                end
            end

            // edges against the selected clock
            if (clk0_count >= CLK0_FILL || on_clk0 === 1'b1) begin
                follow_checked = follow_checked + 1;
                if (!(from0 && clk0 === clk_out)) begin
                    follow_failures = follow_failures + 1;
                    if (follow_failures <= SHOWN) begin
                        $display("FAIL %0.3f ns trial %0d (%0s): clk_out edge not from clk0 while on clk0 (on_clk0 %b)",
                                 now, trial, scenario, on_clk0);
                    end
                end
            end
            if (clk1_count >= CLK1_FILL || on_clk1 === 1'b1) begin
                follow_checked = follow_checked + 1;
                if (!(from1 && clk1 === clk_out)) begin
                    follow_failures = follow_failures + 1;
                    if (follow_failures <= SHOWN) begin
                        $display("FAIL %0.3f ns trial %0d (%0s): clk_out edge not from clk1 while on clk1 (on_clk1 %b)",
                                 now, trial, scenario, on_clk1);
                    end
                end
            end
        end

        out_time = now;
        out_from0 = from0;
        out_from1 = from1;
        out_valid = armed;
    end

    // Lost edges
    // A rising edge of the selected clock must reach clk_out once the model
    // says that the request has passed both synchronizer stages. The rise of
    // clk_out is looked for 1 ps after the clock edge.
    integer edges0_checked;
    integer edges1_checked;
    real    edge0_time;
    real    edge1_time;
    integer edge0_count;
    integer edge1_count;

    always @(posedge clk0) begin
        if (armed && clk0_count >= CLK0_FILL) begin
            edge0_time = $realtime;
            edge0_count = clk0_count;
            edges0_checked = edges0_checked + 1;
            #0.001;
            if (out_rise_time != edge0_time) begin
                lost0_failures = lost0_failures + 1;
                if (lost0_failures <= SHOWN) begin
                    $display("FAIL %0.3f ns trial %0d (%0s): clk0 edge lost, on clk0 for %0d edges",
                             edge0_time, trial, scenario, edge0_count);
                end
            end
        end
    end

    always @(posedge clk1) begin
        if (armed && clk1_count >= CLK1_FILL) begin
            edge1_time = $realtime;
            edge1_count = clk1_count;
            edges1_checked = edges1_checked + 1;
            #0.001;
            if (out_rise_time != edge1_time) begin
                lost1_failures = lost1_failures + 1;
                if (lost1_failures <= SHOWN) begin
                    $display("FAIL %0.3f ns trial %0d (%0s): clk1 edge lost, on clk1 for %0d edges",
                             edge1_time, trial, scenario, edge1_count);
                end
            end
        end
    end

    // Reports
    integer reports_checked;
    integer switches0;
    integer switches1;
    integer toggle_backs;

    always @(posedge clk1) begin
        if (armed) begin
            reports_checked = reports_checked + 1;
            if ((on_clk0 !== 1'b0 && on_clk0 !== 1'b1) || (on_clk1 !== 1'b0 && on_clk1 !== 1'b1)
                    || (on_clk0 && on_clk1)
                    || (rst1_n === 1'b1 && report0_count >= REPORT0_FILL && on_clk0 !== 1'b1)
                    || (rst1_n === 1'b1 && clk1_count >= REPORT1_FILL && on_clk1 !== 1'b1)) begin
                report_failures = report_failures + 1;
                if (report_failures <= SHOWN) begin
                    $display("FAIL %0.3f ns trial %0d (%0s): on_clk0 %b on_clk1 %b, expected on clk0 %0d on clk1 %0d",
                             $realtime, trial, scenario, on_clk0, on_clk1,
                             rst1_n === 1'b1 && report0_count >= REPORT0_FILL,
                             rst1_n === 1'b1 && clk1_count >= REPORT1_FILL);
                end
            end
        end
    end

    always @(posedge on_clk0) begin
        if (armed) begin
            switches0 = switches0 + 1;
        end
    end

    always @(posedge on_clk1) begin
        if (armed) begin
            switches1 = switches1 + 1;
        end
    end

    always @(negedge select) begin
        if (armed && on_clk1 !== 1'b1) begin
            toggle_backs = toggle_backs + 1;
        end
    end

    // Stimulus helpers
    integer resets;

    task stop_clock0;
        input level;
        begin
            clk0_level = level;
            clk0_hold = 1'b1;
            wait (clk0_stopped);
        end
    endtask

    task start_clock0;
        begin
            clk0_hold = 1'b0;
            wait (!clk0_stopped);
        end
    endtask

    task stop_clock1;
        input level;
        begin
            clk1_level = level;
            clk1_hold = 1'b1;
            wait (clk1_stopped);
        end
    endtask

    task start_clock1;
        begin
            clk1_hold = 1'b0;
            wait (!clk1_stopped);
        end
    endtask

    task pulse_reset;
        begin
            resets = resets + 1;
            rst_n = 1'b0;
            #(pick_real(200.0, 400.0));
            rst_n = 1'b1;
        end
    endtask

    task wait_on_clk0;
        integer count;
        begin
            count = 0;
            while (!(clk0_count >= 2 * ACTIVE0_FILL && on_clk0 === 1'b1) && count < 400) begin
                @(posedge clk0);
                count = count + 1;
            end
        end
    endtask

    task wait_on_clk1;
        integer count;
        begin
            count = 0;
            while (on_clk1 !== 1'b1 && count < 1000) begin
                @(posedge clk1);
                count = count + 1;
            end
        end
    endtask

    task wait_select_change;
        integer count;
        reg     previous;
        begin
            count = 0;
            previous = select;
            while (select === previous && count < 1000) begin
                @(posedge clk1);
                count = count + 1;
            end
        end
    endtask

    // Scenarios
    task select_traffic;
        integer steps;
        integer step;
        begin
            scenario = "select traffic";
            select_mode = SELECT_TRAFFIC;
            steps = pick(2, 5);
            for (step = 0; step < steps; step = step + 1) begin
                #(pick_real(100.0, 800.0));
                case (pick(0, 3))
                    0: begin
                        stop_clock0(pick(0, 1));
                        #(pick_real(20.0, 300.0));
                        start_clock0;
                    end
                    1: begin
                        stop_clock1(pick(0, 1));
                        #(pick_real(20.0, 300.0));
                        start_clock1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    endtask

    task reset_running;
        begin
            scenario = "rst_n, clocks running";
            select_mode = pick(SELECT_LOW, SELECT_HIGH);
            #(pick_real(0.0, 1500.0));
            pulse_reset;
            #(pick_real(500.0, 1500.0));
        end
    endtask

    task reset_clk1_stopped;
        begin
            scenario = "rst_n, clk1 stopped";
            select_mode = pick(SELECT_LOW, SELECT_HIGH);
            #(pick_real(100.0, 1500.0));
            stop_clock1(pick(0, 1));
            #(pick_real(0.0, 200.0));
            if (pick(0, 2) != 0) begin
                pulse_reset;
                #(pick_real(0.0, 800.0));
                start_clock1;
            end else begin
                fork
                    pulse_reset;
                    begin
                        #(pick_real(20.0, 190.0));
                        start_clock1;
                    end
                join
            end
            #(pick_real(500.0, 1500.0));
        end
    endtask

    task reset_clk0_stopped;
        begin
            scenario = "rst_n, clk0 stopped";
            select_mode = pick(SELECT_LOW, SELECT_HIGH);
            #(pick_real(100.0, 1500.0));
            stop_clock0(pick(0, 1));
            #(pick_real(0.0, 200.0));
            if (pick(0, 2) != 0) begin
                pulse_reset;
                #(pick_real(0.0, 800.0));
                start_clock0;
            end else begin
                fork
                    pulse_reset;
                    begin
                        #(pick_real(20.0, 190.0));
                        start_clock0;
                    end
                join
            end
            #(pick_real(500.0, 1500.0));
        end
    endtask

    task reset_in_handover;
        begin
            scenario = "rst_n in a hand-over";
            select_mode = SELECT_TRAFFIC;
            wait_select_change;
            #(pick_real(0.0, 200.0));
            pulse_reset;
            #(pick_real(500.0, 1500.0));
        end
    endtask

    task reset_on_clk1;
        begin
            scenario = "rst_n on clk1";
            select_mode = SELECT_HIGH;
            wait_on_clk1;
            #(pick_real(0.0, 500.0));
            pulse_reset;
            #(pick_real(500.0, 1500.0));
        end
    endtask

    // The fault case: select settled low, clk1 stopped across rst_n while
    // clk0 runs on, and clk1 started again once the clk0 side has left reset.
    // The late one-cycle reset of the clk1 side then lasts from the first to
    // the third clk1 rising edge. A placed restart puts a clk0 rising edge in
    // the middle of that window.
    integer faults;
    integer faults_placed;
    integer faults_hit;
    real    window_start;
    real    window_end;

    task fault_case;
        input placed;
        reg level;
        begin
            scenario = placed ? "fault case, placed" : "fault case, random phase";
            faults = faults + 1;
            select_mode = SELECT_LOW;
            wait_on_clk0;
            #(pick_real(0.0, 100.0));
            level = pick(0, 1);
            stop_clock1(level);
            #(pick_real(0.0, 200.0));
            pulse_reset;
            #(pick_real(300.0, 900.0));
            if (placed) begin
                faults_placed = faults_placed + 1;
                @(posedge clk0);
                #(2.0 * HALF0 - 2.0 * HALF1 - (level ? 2.0 : 1.0) * HALF1 + pick_real(-2.0, 2.0));
            end
            start_clock1;
            @(posedge clk1);
            window_start = $realtime;
            @(posedge clk1);
            @(posedge clk1);
            window_end = $realtime;
            if (clk0_rise_time > window_start && clk0_rise_time <= window_end && clk0_count >= 2 * CLK0_FILL) begin
                faults_hit = faults_hit + 1;
            end
            #(pick_real(500.0, 1000.0));
        end
    endtask

    // Run
    initial begin
        started = 1'b0;
        armed = 1'b0;
        rst_n = 1'b0;
        select = 1'b0;
        select_mode = SELECT_LOW;
        select_wait = 0;
        select_early = 1'b0;
        clk0_hold = 1'b0;
        clk0_level = 1'b0;
        clk0_stopped = 1'b0;
        clk1_hold = 1'b0;
        clk1_level = 1'b0;
        clk1_stopped = 1'b0;
        clk0_time = -1.0;
        clk1_time = -1.0;
        clk0_rise_time = -1.0;
        out_time = 0.0;
        out_rise_time = -1.0;
        out_from0 = 1'b0;
        out_from1 = 1'b0;
        out_valid = 1'b0;
        request_count = 0;
        request_low = 1'b0;
        drain_count = 0;
        clk0_count = 0;
        clk1_count = 0;
        report0_count = 0;
        ready_count = 0;
        phase_failures = 0;
        lost0_failures = 0;
        lost1_failures = 0;
        follow_failures = 0;
        report_failures = 0;
        phases = 0;
        follow_checked = 0;
        shortest_high = 1.0e9;
        shortest_low = 1.0e9;
        edges0_checked = 0;
        edges1_checked = 0;
        reports_checked = 0;
        switches0 = 0;
        switches1 = 0;
        toggle_backs = 0;
        resets = 0;
        faults = 0;
        faults_placed = 0;
        faults_hit = 0;
        trial = -1;
        scenario = "power-up reset";

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("trials=%d", trials)) begin
            trials = 400;
        end
        $display("clock mux bench: seed %0d, %0d trials", seed, trials);

        started = 1'b1;
        #(pick_real(200.0, 400.0));
        rst_n = 1'b1;
        #1000.0;
        armed = 1'b1;

        for (trial = 0; trial < trials; trial = trial + 1) begin
            if (trial % FAULT_EVERY == FAULT_EVERY - 1) begin
                fault_case((trial / FAULT_EVERY) % 2 == 0);
            end else begin
                case (pick(0, 5))
                    0: select_traffic;
                    1: reset_running;
                    2: reset_clk1_stopped;
                    3: reset_clk0_stopped;
                    4: reset_in_handover;
                    default: reset_on_clk1;
                endcase
            end
            start_clock0;
            start_clock1;
            rst_n = 1'b1;
        end
        scenario = "end";
        #1000.0;

        // results
        if (phase_failures == 0) begin
            $display("PASS phases: %0d phases of clk_out, shortest high %0.3f ns, shortest low %0.3f ns (limit %0.3f ns, %0.3f ns without clk1)",
                     phases, shortest_high, shortest_low, HALF1 * (1.0 - JITTER) - ROUNDING, HALF0 * (1.0 - JITTER) - ROUNDING);
        end else begin
            $display("FAIL phases: %0d of %0d phases short or unknown, shortest high %0.3f ns, shortest low %0.3f ns (limit %0.3f ns, %0.3f ns without clk1)",
                     phase_failures, phases, shortest_high, shortest_low, HALF1 * (1.0 - JITTER) - ROUNDING, HALF0 * (1.0 - JITTER) - ROUNDING);
        end
        $display("%0s clk0 edges: %0d rising edges checked while on clk0, %0d lost",
                 (lost0_failures == 0) ? "PASS" : "FAIL", edges0_checked, lost0_failures);
        $display("%0s clk1 edges: %0d rising edges checked while on clk1, %0d lost",
                 (lost1_failures == 0) ? "PASS" : "FAIL", edges1_checked, lost1_failures);
        $display("%0s follow: %0d clk_out edges checked against the selected clock, %0d from the wrong clock",
                 (follow_failures == 0) ? "PASS" : "FAIL", follow_checked, follow_failures);
        $display("%0s reports: %0d clk1 edges sampled, %0d wrong, %0d switches to clk0, %0d to clk1, %0d selects dropped early",
                 (report_failures == 0) ? "PASS" : "FAIL", reports_checked, report_failures, switches0, switches1, toggle_backs);
        $display("%0s coverage: %0d of %0d fault cases with a clk0 edge in the window (%0d placed)",
                 (faults_hit > 0) ? "PASS" : "FAIL", faults_hit, faults, faults_placed);
        $display("trials: %0d, %0d resets, %0.1f us simulated", trials, resets, $realtime / 1000.0);

        if (phase_failures + lost0_failures + lost1_failures + follow_failures + report_failures == 0 && faults_hit > 0) begin
            $display("CLOCK MUX PASS");
            $finish;
        end else begin
            $display("CLOCK MUX FAIL");
            $fatal(1);
        end
    end

endmodule
