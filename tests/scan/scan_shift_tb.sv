// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

    parameter string LEVEL = "mxu_quadrant";
    localparam int CHAINS = 8;
    localparam int MARGIN = 200;
    localparam int MAX_CYCLES = 20000;
    localparam real PERIOD = 10.0;

    logic       core_clk;
    logic       rst_n;
    logic       ring_rst_n;
    logic       scan_en;
    logic       scan_mode;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    logic [7:0] applied [MAX_CYCLES];
    logic [7:0] observed [MAX_CYCLES];
    int         length [CHAINS];
    int         cycles;
    int         longest;
    int         failures;
    int         seed;

    // Drive the level under test
    // Both clocks come from one source in shift, as on the tester.
    generate
        if (LEVEL == "mxu") begin : level
            mxu dut (
                .core_clk   (core_clk),
                .rst_n      (rst_n),
                .ring_clk   (core_clk),
                .ring_rst_n (ring_rst_n),
                .scan_en    (scan_en),
                .scan_mode  (scan_mode),
                .scan_in    (scan_in),
                .scan_out   (scan_out)
            );
        end else if (LEVEL == "mxu_stager") begin : level
            mxu_stager dut (
                .core_clk  (core_clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .scan_mode (scan_mode),
                .scan_in   (scan_in),
                .scan_out  (scan_out)
            );
        end else begin : level
            mxu_quadrant dut (
                .core_clk  (core_clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .scan_mode (scan_mode),
                .scan_in   (scan_in),
                .scan_out  (scan_out)
            );
        end
    endgenerate

    // Run the clock after the clock gates' latches have opened
    initial begin
        core_clk = 1'b0;
        #(PERIOD);
        forever #(PERIOD / 2) core_clk = ~core_clk;
    end

    // Report the delay at which a failing chain's output follows its input
    task automatic report_delay(input int chain);
        int agree;
        int found;
        found = 0;
        for (int delay = 0; delay < cycles && !found; delay++) begin
            for (int inversion = 0; inversion < 2 && !found; inversion++) begin
                agree = 0;
                for (int cycle = delay; cycle < cycles && agree >= 0; cycle++) begin
                    if (observed[cycle][chain] === (applied[cycle - delay][chain] ^ inversion[0])) begin
                        agree++;
                    end else begin
                        agree = -1;
                    end
                end
                if (agree >= 32) begin
                    $display("SCAN chain %0d: its output follows the input %0d cycles later, inversion %0d",
                             chain, delay, inversion);
                    found = 1;
                end
            end
        end
        if (!found) begin
            $display("SCAN chain %0d: its output follows the input at no delay within the run", chain);
        end
    endtask

    // Compare a chain once flushed: out(t) = in(t - length), inverted when the length is odd
    task automatic check(input int chain);
        int unknown;
        int wrong;
        int first;
        logic expected;
        unknown = 0;
        wrong = 0;
        first = -1;
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
            expected = applied[cycle - length[chain]][chain] ^ length[chain][0];
            if (observed[cycle][chain] !== 1'b0 && observed[cycle][chain] !== 1'b1) begin
                unknown++;
            end else if (observed[cycle][chain] !== expected) begin
                wrong++;
            end
            if ((unknown > 0 || wrong > 0) && first < 0) begin
                first = cycle;
            end
        end
        if (unknown > 0 || wrong > 0) begin
            failures++;
            $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown, first at cycle %0d",
                     chain, length[chain], cycles - length[chain], wrong, unknown, first);
            report_delay(chain);
        end else begin
            $display("SCAN chain %0d: length %0d, inversion %0d, %0d bits compared, all match",
                     chain, length[chain], length[chain] % 2, cycles - length[chain]);
        end
    endtask

    // Read the chain lengths
    task automatic read_lengths;
        int value;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN no length for chain %0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            length[chain] = value;
            longest = value > longest ? value : longest;
        end
    endtask

    initial begin
        read_lengths();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
            $display("SCAN FAIL");
            $finish;
        end
        $display("SCAN %s: shifting %0d cycles through chains of up to %0d flops", LEVEL, cycles, longest);
        $fflush();

        // Hold shift mode with both resets released
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        scan_en = 1'b1;
        scan_mode = 1'b1;
        scan_in = '0;
        void'($urandom(seed));

        // Shift a random pattern, changing the inputs mid-cycle and sampling before each edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            applied[cycle] = $urandom;
            scan_in = applied[cycle];
            #(PERIOD / 2 - 1.0);
            observed[cycle] = scan_out;
            if (cycle % 500 == 499) begin
                $display("SCAN cycle %0d of %0d", cycle + 1, cycles);
                $fflush();
            end
        end

        // Check every chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            check(chain);
        end
        if (failures > 0) begin
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
