# endpoints whose cone ECO 2 changes: the capture-lost clear of each engine, the ID revision and the
# SLVERR of a clear to a stopped engine, and the inputs of the four clear registers that it adds
gen_engine[0].u_engine.u_response_monitor.capture_lost/D
gen_engine[1].u_engine.u_response_monitor.capture_lost/D
gen_engine[2].u_engine.u_response_monitor.capture_lost/D
gen_engine[3].u_engine.u_response_monitor.capture_lost/D
u_host.u_registers.global_word_q[0]/D
u_host.u_registers.global_word_q[1]/D
u_host.u_registers.write_status[1]/D
u_host.u_registers.status_clear[0]/D
u_host.u_registers.status_clear[1]/D
u_host.u_registers.status_clear[2]/D
u_host.u_registers.status_clear[3]/D
