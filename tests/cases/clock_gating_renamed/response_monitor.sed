s/\<u_window_gate\>/u_monitor_gate/
