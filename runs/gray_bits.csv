corner,bus,bit,launch,capture,launch_clock,capture_clock,clock_ns,rise_ns,fall_ns,delay_ns
