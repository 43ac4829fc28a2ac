// =============================================================================
// clock_groups_tb.v : group clock sequence and mode mux testbench
// =============================================================================

`timescale 1ns/1ps

module clock_groups_tb;

    reg        core_clk;
    reg        hclk;
    reg        test_clk;
    reg        test_mode;
    reg        scan_enable;
    reg        core_rst_n;
    reg        hresetn;
    wire [3:0] core_clock;
    wire [3:0] bus_clock;
    wire       core_reset;
    wire       bus_reset;
    wire       core_reset_in_bus;
    wire       bus_reset_in_core;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .test_clk          (test_clk),
        .test_mode         (test_mode),
        .scan_enable       (scan_enable),
        .core_rst_n        (core_rst_n),
        .hresetn           (hresetn),
        .core_clock        (core_clock),
        .bus_clock         (bus_clock),
        .core_reset        (core_reset),
        .bus_reset         (bus_reset),
        .core_reset_in_bus (core_reset_in_bus),
        .bus_reset_in_core (bus_reset_in_core)
    );

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    integer errors;
    integer checks;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("ERROR %0t ps: %0s", $time, message);
        end
    endtask

    task fail_group;
        input [8*96-1:0] message;
        input integer    index;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("ERROR %0t ps: %0s, group %0d", $time, message, index);
        end
    endtask

    // -------------------------------------------------------------------------
    // Functional clocks
    // -------------------------------------------------------------------------

    // Each generator finishes its cycle before it stops, so a stopped clock
    // is always low.
    reg     core_clk_run;
    reg     hclk_run;
    real    core_rise_time;
    real    bus_rise_time;
    integer core_source_count;
    integer bus_source_count;

    always begin
        if (core_clk_run) begin
            core_rise_time = $realtime;
            core_source_count = core_source_count + 1;
            core_clk = 1'b1;
            #0.5;
            core_clk = 1'b0;
            #0.5;
        end else begin
            #0.5;
        end
    end

    always begin
        if (hclk_run) begin
            bus_rise_time = $realtime;
            bus_source_count = bus_source_count + 1;
            hclk = 1'b1;
            #1.0;
            hclk = 1'b0;
            #1.0;
        end else begin
            #1.0;
        end
    end

    // -------------------------------------------------------------------------
    // Test clock and expected groups
    // -------------------------------------------------------------------------

    // The testbench keeps its own copy of the divider phase. It restarts at 0
    // whenever test_mode rises and counts every test_clk rising edge.
    integer   phase;
    real      test_rise_time;
    real      burst_start;
    reg [3:0] expected_groups;

    integer   core_edge_count   [0:3];
    integer   bus_edge_count    [0:3];
    integer   core_count_before [0:3];
    integer   bus_count_before  [0:3];
    real      core_last_edge    [0:3];
    real      bus_last_edge     [0:3];

    integer group;

    always @(posedge test_mode) begin
        phase = 0;
    end

    task test_pulses;
        input integer count;
        integer pulse;
        begin
            burst_start = $realtime;
            for (pulse = 0; pulse < count; pulse = pulse + 1) begin
                if (scan_enable)
                    expected_groups = 4'b0001 << (phase % 4);
                else if (phase % 4 == 0)
                    expected_groups = 4'b1111;
                else
                    expected_groups = 4'b0000;

                for (group = 0; group < 4; group = group + 1) begin
                    core_count_before[group] = core_edge_count[group];
                    bus_count_before[group]  = bus_edge_count[group];
                end

                test_rise_time = $realtime;
                test_clk = 1'b1;
                #1.25;

                // One edge on each expected group, none on the others
                for (group = 0; group < 4; group = group + 1) begin
                    if (test_mode) begin
                        checks = checks + 1;
                        if (core_edge_count[group] - core_count_before[group] != (expected_groups[group] ? 1 : 0))
                            fail_group("core group clock edge count differs from the divider phase", group);
                        if (bus_edge_count[group] - bus_count_before[group] != (expected_groups[group] ? 1 : 0))
                            fail_group("bus group clock edge count differs from the divider phase", group);
                    end
                end

                test_clk = 1'b0;
                #1.25;
                phase = phase + 1;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Edge monitor
    // -------------------------------------------------------------------------

    // Every rising edge of a group clock must coincide with a rising edge of
    // its source clock. In test mode, edges in one burst are exactly 10 ns
    // apart.
    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : monitor
            always @(posedge core_clock[index]) begin
                core_edge_count[index] = core_edge_count[index] + 1;
                checks = checks + 1;
                if (test_mode === 1'b1) begin
                    if ($realtime != test_rise_time || test_clk !== 1'b1)
                        fail_group("core group clock edge without a test_clk edge", index);
                    if (core_last_edge[index] >= burst_start && $realtime - core_last_edge[index] != 10.0)
                        fail_group("core group clock edges not 10 ns apart", index);
                end else if (test_mode === 1'b0) begin
                    if ($realtime != core_rise_time || core_clk !== 1'b1)
                        fail_group("core_clock edge without a core_clk edge", index);
                end else begin
                    fail_group("core_clock edge with test_mode unknown", index);
                end
                core_last_edge[index] = $realtime;
            end

            always @(posedge bus_clock[index]) begin
                bus_edge_count[index] = bus_edge_count[index] + 1;
                checks = checks + 1;
                if (test_mode === 1'b1) begin
                    if ($realtime != test_rise_time || test_clk !== 1'b1)
                        fail_group("bus group clock edge without a test_clk edge", index);
                    if (bus_last_edge[index] >= burst_start && $realtime - bus_last_edge[index] != 10.0)
                        fail_group("bus group clock edges not 10 ns apart", index);
                end else if (test_mode === 1'b0) begin
                    if ($realtime != bus_rise_time || hclk !== 1'b1)
                        fail_group("bus_clock edge without an hclk edge", index);
                end else begin
                    fail_group("bus_clock edge with test_mode unknown", index);
                end
                bus_last_edge[index] = $realtime;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Functional mode levels
    // -------------------------------------------------------------------------

    // Sampled shortly after every source edge while test_mode is low
    always @(core_clk) begin
        #0.05;
        if (test_mode === 1'b0) begin
            checks = checks + 1;
            if (core_clock !== {4{core_clk}})
                fail("core_clock does not follow core_clk");
        end
    end

    always @(hclk) begin
        #0.05;
        if (test_mode === 1'b0) begin
            checks = checks + 1;
            if (bus_clock !== {4{hclk}})
                fail("bus_clock does not follow hclk");
        end
    end

    task expect_all_low;
        begin
            checks = checks + 1;
            if (core_clock !== 4'b0000 || bus_clock !== 4'b0000)
                fail("group clock not low with every clock stopped");
        end
    endtask

    integer functional_core_before [0:3];
    integer functional_bus_before  [0:3];
    integer core_source_before;
    integer bus_source_before;
    integer window_group;

    task functional_window;
        input integer cycles;
        begin
            for (window_group = 0; window_group < 4; window_group = window_group + 1) begin
                functional_core_before[window_group] = core_edge_count[window_group];
                functional_bus_before[window_group]  = bus_edge_count[window_group];
            end
            core_source_before = core_source_count;
            bus_source_before  = bus_source_count;
            core_clk_run = 1'b1;
            hclk_run     = 1'b1;
            #(cycles * 2.0);
            core_clk_run = 1'b0;
            hclk_run     = 1'b0;
            #4.0;
            for (window_group = 0; window_group < 4; window_group = window_group + 1) begin
                checks = checks + 1;
                if (core_edge_count[window_group] - functional_core_before[window_group] != core_source_count - core_source_before)
                    fail("core_clock edge count differs from core_clk");
                if (bus_edge_count[window_group] - functional_bus_before[window_group] != bus_source_count - bus_source_before)
                    fail("bus_clock edge count differs from hclk");
            end
            if (core_source_count - core_source_before < cycles)
                fail("core_clk did not run in the functional window");
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        errors            = 0;
        checks            = 0;
        core_source_count = 0;
        bus_source_count  = 0;
        phase             = 0;
        burst_start       = 1.0e9;
        test_rise_time    = -1.0;
        core_rise_time    = -1.0;
        bus_rise_time     = -1.0;
        for (group = 0; group < 4; group = group + 1) begin
            core_edge_count[group] = 0;
            bus_edge_count[group]  = 0;
            core_last_edge[group]  = -100.0;
            bus_last_edge[group]   = -100.0;
        end
        core_clk     = 1'b0;
        hclk         = 1'b0;
        test_clk     = 1'b0;
        core_clk_run = 1'b0;
        hclk_run     = 1'b0;
        test_mode    = 1'b0;
        scan_enable  = 1'b0;
        core_rst_n   = 1'b0;
        hresetn      = 1'b0;
        #10.0;

        // Functional mode, test_clk running as well
        fork
            functional_window(50);
            test_pulses(40);
        join
        expect_all_low;
        $display("functional mode done at %0t ps, %0d errors so far", $time, errors);

        // Enter test mode with every clock stopped low
        test_mode = 1'b1;
        #5.0;
        expect_all_low;
        scan_enable = 1'b1;
        #5.0;
        expect_all_low;

        // Load
        test_pulses(4 * 24);
        #10.0;
        expect_all_low;
        $display("load done at %0t ps, %0d errors so far", $time, errors);

        // Capture one period
        scan_enable = 1'b0;
        #10.0;
        expect_all_low;
        test_pulses(4);
        #10.0;
        expect_all_low;
        $display("capture done at %0t ps, %0d errors so far", $time, errors);

        // Unload, with scan_enable raised while test_clk is stopped
        scan_enable = 1'b1;
        #10.0;
        expect_all_low;
        test_pulses(4 * 24);
        #10.0;
        expect_all_low;
        $display("unload done at %0t ps, %0d errors so far", $time, errors);

        // Stop part way through a period
        test_pulses(2);
        #10.0;
        expect_all_low;
        scan_enable = 1'b0;
        #10.0;
        expect_all_low;
        test_pulses(3);
        #10.0;
        expect_all_low;
        scan_enable = 1'b1;
        #10.0;
        expect_all_low;
        test_pulses(5);
        #10.0;
        expect_all_low;
        $display("partial periods done at %0t ps, %0d errors so far", $time, errors);

        // Back to functional mode
        scan_enable = 1'b0;
        #5.0;
        test_mode = 1'b0;
        #5.0;
        expect_all_low;
        functional_window(30);
        expect_all_low;

        // Test mode again, so the divider must restart with group 0
        test_mode = 1'b1;
        #5.0;
        scan_enable = 1'b1;
        #5.0;
        expect_all_low;
        test_pulses(4 * 4);
        #10.0;
        expect_all_low;
        scan_enable = 1'b0;
        #10.0;
        test_pulses(4);
        #10.0;
        scan_enable = 1'b1;
        #10.0;
        test_pulses(4 * 4);
        #10.0;
        expect_all_low;
        $display("second test mode entry done at %0t ps, %0d errors so far", $time, errors);

        if (errors == 0)
            $display("clock_groups_tb: PASS, %0d checks", checks);
        else
            $display("clock_groups_tb: FAIL, %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
