// Eight-bank pulse-response accumulator with its read ports for the transform and readback.
module accumulator (
    input              clk_acc,
    input              rst_acc,
    input              scan_mode,
    input              pass_start,
    input              prod_valid,
    input      [6:0]   prod_row,
    input      [191:0] prod,
    input              dc_ren,
    input      [6:0]   dc_row,
    input      [2:0]   dc_bank,
    output     [63:0]  dc_rdata,
    input              rb_go,
    input      [2:0]   rb_bank,
    input      [6:0]   rb_row,
    output reg         rb_done,
    output reg [63:0]  rb_data
);

    // FIRST OF ROW
    // Rows of one pass differ only in the fine offset, so one bit per offset
    // is enough. A bit is set as its sample enters the add stage.
    reg [31:0] touched;

    wire first_next = ~touched[prod_row[4:0]];

    always @(posedge clk_acc) begin
        if (rst_acc || pass_start)
            touched <= 32'd0;
        else if (prod_valid)
            touched[prod_row[4:0]] <= 1'b1;
    end

    // ADD STAGE
    reg       add_valid;
    reg [6:0] add_row;

    always @(posedge clk_acc) begin
        if (rst_acc)
            add_valid <= 1'b0;
        else
            add_valid <= prod_valid;
    end

    always @(posedge clk_acc) begin
        if (prod_valid)
            add_row <= prod_row;
    end

    // FORWARD SELECT
    // When the add stage holds the same row, its write and this sample's read
    // would fall on one edge. The sample takes the registered sum instead and
    // issues no read, so a read never meets a write to its row.
    wire forward_next = add_valid && (add_row == prod_row);

    wire accumulate_read = prod_valid && !first_next && !forward_next;

    // READBACK
    // A readback waits for a cycle in which neither the accumulate path nor
    // the transform uses the banks and no write is pending.
    reg rb_pending;

    wire rb_read = rb_go && !rb_pending && !rb_done && !prod_valid && !add_valid && !dc_ren;

    always @(posedge clk_acc) begin
        if (rst_acc) begin
            rb_pending <= 1'b0;
            rb_done <= 1'b0;
        end else begin
            rb_pending <= rb_read;
            if (rb_pending)
                rb_done <= 1'b1;
            else if (!rb_go)
                rb_done <= 1'b0;
        end
    end

    // READ ADDRESS AND ENABLES
    wire [6:0] read_row = prod_valid ? prod_row : (dc_ren ? dc_row : rb_row);

    wire [2:0] read_bank = dc_ren ? dc_bank : rb_bank;

    reg [7:0] bank_read;
    integer bank;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1)
            bank_read[bank] = accumulate_read || ((dc_ren || rb_read) && read_bank == bank[2:0]);
    end

    // READ DATA SELECT
    reg [2:0] read_bank_q;

    always @(posedge clk_acc) begin
        if (dc_ren || rb_read)
            read_bank_q <= read_bank;
    end

    wire [511:0] bank_rdata;
    wire [511:0] bank_wdata;

    assign dc_rdata = bank_rdata[64*read_bank_q +: 64];

    always @(posedge clk_acc) begin
        if (rb_pending)
            rb_data <= dc_rdata;
    end

    // BANK DATAPATHS
    bank_lane u_lane_0 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[23:0]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[63:0]),
        .wdata(bank_wdata[63:0])
    );

    bank_lane u_lane_1 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[47:24]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[127:64]),
        .wdata(bank_wdata[127:64])
    );

    bank_lane u_lane_2 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[71:48]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[191:128]),
        .wdata(bank_wdata[191:128])
    );

    bank_lane u_lane_3 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[95:72]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[255:192]),
        .wdata(bank_wdata[255:192])
    );

    bank_lane u_lane_4 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[119:96]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[319:256]),
        .wdata(bank_wdata[319:256])
    );

    bank_lane u_lane_5 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[143:120]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[383:320]),
        .wdata(bank_wdata[383:320])
    );

    bank_lane u_lane_6 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[167:144]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[447:384]),
        .wdata(bank_wdata[447:384])
    );

    bank_lane u_lane_7 (
        .clk_acc(clk_acc),
        .load(prod_valid),
        .product_pair(prod[191:168]),
        .first_next(first_next),
        .forward_next(forward_next),
        .write(add_valid),
        .rdata(bank_rdata[511:448]),
        .wdata(bank_wdata[511:448])
    );

    // BANKS
    bank_ram u_bank_0 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[0]),
        .raddr(read_row),
        .rdata(bank_rdata[63:0]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[63:0])
    );

    bank_ram u_bank_1 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[1]),
        .raddr(read_row),
        .rdata(bank_rdata[127:64]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[127:64])
    );

    bank_ram u_bank_2 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[2]),
        .raddr(read_row),
        .rdata(bank_rdata[191:128]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[191:128])
    );

    bank_ram u_bank_3 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[3]),
        .raddr(read_row),
        .rdata(bank_rdata[255:192]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[255:192])
    );

    bank_ram u_bank_4 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[4]),
        .raddr(read_row),
        .rdata(bank_rdata[319:256]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[319:256])
    );

    bank_ram u_bank_5 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[5]),
        .raddr(read_row),
        .rdata(bank_rdata[383:320]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[383:320])
    );

    bank_ram u_bank_6 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[6]),
        .raddr(read_row),
        .rdata(bank_rdata[447:384]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[447:384])
    );

    bank_ram u_bank_7 (
        .clk(clk_acc),
        .scan_mode(scan_mode),
        .ren(bank_read[7]),
        .raddr(read_row),
        .rdata(bank_rdata[511:448]),
        .wen(add_valid),
        .waddr(add_row),
        .wdata(bank_wdata[511:448])
    );

endmodule
