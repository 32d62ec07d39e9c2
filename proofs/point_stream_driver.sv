// The point stream rules, checked on the normal-equation unit's own points.
// The proof script exposes the points and the build start as ports.
module point_stream_driver (
    input        clk_sol,
    input        rst_sol,
    input        build_go,
    input [63:0] est_d,
    input [63:0] est_a,
    input [63:0] sr_data,
    input        rb_go,
    input [5:0]  rb_row
);

    wire       point_valid;
    wire       point_last;
    wire [5:0] point_pass;
    wire       start;

    normal_equation u_build (
        .clk_sol     (clk_sol),
        .rst_sol     (rst_sol),
        .build_go    (build_go),
        .build_done  (),
        .est_d       (est_d),
        .est_a       (est_a),
        .sr_en       (),
        .sr_row      (),
        .sr_data     (sr_data),
        .ne_wen      (),
        .ne_row      (),
        .ne_wdata    (),
        .rb_go       (rb_go),
        .rb_row      (rb_row),
        .rb_done     (),
        .rb_data     (),
        .point_valid (point_valid),
        .point_last  (point_last),
        .point_pass  (point_pass),
        .start       (start)
    );

    point_stream #(.CHECK(1)) u_rules (
        .clk_sol       (clk_sol),
        .rst_sol       (rst_sol),
        .clear         (start),
        .point_valid   (point_valid),
        .point_last    (point_last),
        .point_pass    (point_pass),
        .previous_open ()
    );

    reg started = 1'b0;

    always @(posedge clk_sol)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (rst_sol);

endmodule
