"""Reference model of the Hapuku-DSP datapath."""
