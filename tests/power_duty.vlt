`verilator_config

tracing_off -scope "*"

// partition 0
tracing_on -scope "bpu_tb.dut.u_table0" -levels 1
tracing_on -scope "bpu_tb.dut.u_table0.u_queue"
tracing_on -scope "bpu_tb.dut.u_table0.u_merge" -levels 1
tracing_on -scope "bpu_tb.dut.u_table0.u_lookup" -levels 1
tracing_on -scope "bpu_tb.dut.u_table0.u_clear" -levels 1

// hub
tracing_on -scope "bpu_tb.dut" -levels 1
tracing_on -scope "bpu_tb.dut.u_predict" -levels 1
tracing_on -scope "bpu_tb.dut.u_ckpt" -levels 1
tracing_on -scope "bpu_tb.dut.u_update" -levels 1
tracing_on -scope "bpu_tb.dut.u_events" -levels 1
tracing_on -scope "bpu_tb.dut.u_history" -levels 1
tracing_on -scope "bpu_tb.dut.u_credit" -levels 1
tracing_on -scope "bpu_tb.dut.u_axi" -levels 1
tracing_on -scope "bpu_tb.dut.u_redirect" -levels 1
tracing_on -scope "bpu_tb.dut.u_clear" -levels 1
