// Control outputs of a netlist after reset from an unknown start
`timescale 1ns/1ps
`include "netlist.svh"

module reset_xcheck_tb;

    `include "rba_ports.svh"

    localparam real CORE_PERIOD_NS = 1.111;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam int RESET_PCLK_CYCLES = 8;
    localparam int CHECK_CORE_CYCLES = 900;

    `include "apb_tasks.svh"

    // Clocks, pclk at an offset to clk_core
    always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

    initial begin
        #0.37;
        forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
    end

    logic checking = 1'b0;
    int core_cycles = 0;

    `include "control_check.svh"

    always @(negedge clk_core) begin
        if (checking) core_cycles++;
        check_controls("reset check", "clk_core", $sformatf(", %0d clk_core cycles after reset", core_cycles));
    end

    always @(negedge pclk) check_controls("reset check", "pclk", $sformatf(", %0d clk_core cycles after reset", core_cycles));

    initial begin
        logic [31:0] status;

        $timeformat(-9, 3, " ns", 0);

        // Both resets from time 0, with the clocks running
        rst_core_n = 1'b0;
        presetn = 1'b0;
        out_ready = 1'b1;
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        checking = 1'b1;

        // Idle core, then a read of STATUS
        wait (core_cycles == CHECK_CORE_CYCLES / 3);
        apb_read(STATUS, status);
        if ($isunknown(status)) begin
            $error("reset check: STATUS reads %b", status);
            $finish;
        end
        $display("reset check: STATUS reads %h after reset", status);

        wait (core_cycles == CHECK_CORE_CYCLES);
        $display("reset check: PASS, %0d clk_core cycles with every control output known", core_cycles);
        $finish;
    end

endmodule
