# Window before the bench's traffic starts, which holds no crossing
stretch_start=10
stretch_end=250
