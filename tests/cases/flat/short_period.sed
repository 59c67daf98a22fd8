# Core clock at 200 ps, for the flat timing fail case
s/-period 941 /-period 200 /
s/^set core_period 941$/set core_period 200/
