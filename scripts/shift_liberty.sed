# Run-time copy of the kit's sequential Liberty for the shift mode: the clock gate's
# falling arc loses its enable condition, since OpenSTA passes no clock through a gate
# whose test enable the shift mode holds at 1 while that condition stands.
/timing_type : combinational_fall;/{
n
/when : "(ENA) + (!ENA \* SE)";/d
}
