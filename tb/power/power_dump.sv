// Value dump of up to two scopes of the bench between two times, for power and enable duty.
module power_dump;
    timeunit 1ns;
    timeprecision 1ps;

    string file_name;
    real from_ns;
    real to_ns;

    initial begin
        if (!$value$plusargs("power_dump=%s", file_name))
            $fatal(1, "power_dump: no +power_dump=FILE");
        if (!$value$plusargs("power_from_ns=%f", from_ns))
            from_ns = 0.0;
        if (!$value$plusargs("power_to_ns=%f", to_ns))
            to_ns = 1.0e9;
        $dumpfile(file_name);
`ifndef POWER_SCOPE
`define POWER_SCOPE pathein_xbar_tb.dut
`endif
`ifndef POWER_DEPTH
`define POWER_DEPTH 0
`endif
        $dumpvars(`POWER_DEPTH, `POWER_SCOPE);
`ifdef POWER_SECOND_SCOPE
        $dumpvars(`POWER_DEPTH, `POWER_SECOND_SCOPE);
`endif
        $dumpoff;
        #(from_ns);
        $dumpon;
        #(to_ns - from_ns);
        $dumpoff;
        $dumpflush;
    end

endmodule

