// ==============================================================================
// window_binds.sv : power window check bound into the bench
// ==============================================================================

// The power window check is built, as sign-off builds its power run, with
// mau_cluster_tb as its only top. The window module is bound into it and
// reaches the bench and the design by hierarchical names.
bind mau_cluster_tb steady_window u_steady_window ();
