// Activity window around the bench
`timescale 1ns/1ps

module idle_dump;

    faial_det_tb bench ();

    real   from_ns = 0.0;
    real   to_ns = 0.0;
    string file = "activity.saif";

    // Dump the block's signals over one window, then stop the run
    initial begin : window
        void'($value$plusargs("dump_file=%s", file));
        void'($value$plusargs("dump_from_ns=%f", from_ns));
        void'($value$plusargs("dump_to_ns=%f", to_ns));
        if (to_ns <= from_ns)
            disable window;
        #(from_ns);
        $dumpfile(file);
        $dumpvars(0, bench.dut);
        $display("idle_dump: dumping %s from %0.1f ns", file, $realtime);
        #(to_ns - from_ns);
        $dumpflush;
        $display("idle_dump: window ends at %0.1f ns", $realtime);
        $finish;
    end

endmodule
