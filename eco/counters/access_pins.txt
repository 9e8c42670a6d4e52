u_ifft.stage_pair\[1\].lane_second.twiddle.lane_twiddle\[0\].u_twiddle.sine_two\[2\]$_DFFE_PP_/SE
u_ifft.stage_pair\[2\].flop_delay.lane_line\[0\].u_delay.line\[74\]$_DFFE_PP_/SE
u_ingress.event_bytes\[184\]$_DFF_P_/SE
u_report_queue.ring\[7\]\[49\]$_DFFE_PP_/SE
