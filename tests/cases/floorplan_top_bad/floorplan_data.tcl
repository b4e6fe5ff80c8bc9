set macro_halo 1.080
