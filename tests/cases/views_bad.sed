# Bad hand-off views for check_views: the abstract loses event_valid and has upd_ready on the
# west edge, and the slow functional constraints lose the latency of their port clocks
# expect: abstract_ports
# expect: abstract_pin_side
# expect: reference_func_ss
# expect: setup_func_ss
/^  PIN event_valid$/,/^  END event_valid$/d
/^  PIN upd_ready$/,/^  END upd_ready$/s/RECT .*/RECT  0 57.0 0.084 57.024 ;/
/^set_clock_latency /d
