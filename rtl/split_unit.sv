// Link receiver with its split table, fraction multipliers and share register.
module split_unit #(
    parameter int SPLITS = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic                    tower_valid,
    input  logic [31:0]             tower_data,
    input  logic [3:0]              in_epoch,
    input  logic                    in_accept,

    input  logic                    hclk,
    input  logic                    tbl_we,
    input  logic [5:0]              tbl_waddr,
    input  logic [63:0]             tbl_wdata,

    input  logic                    rb_req,
    input  logic [5:0]              rb_row,
    output logic                    rb_done,
    output logic [63:0]             rb_data,

    output logic                    grp_valid,
    output logic [3:0]              grp_epoch,
    output logic [SPLITS-1:0]       share_valid,
    output logic [SPLITS-1:0][2:0]  share_bank,
    output logic [SPLITS-1:0][4:0]  share_addr,
    output logic [SPLITS-1:0][12:0] share_long,
    output logic [SPLITS-1:0][12:0] share_short
);

    localparam logic [4:0] CELLS_PER_BANK = 5'd25;

    // INPUT REGISTER
    logic        port_valid;
    logic [31:0] port_data;

    always_ff @(posedge clk) begin
        port_valid <= tower_valid;
        port_data <= tower_data;
    end

    // TABLE READ
    // Readback takes the read port only in a cycle without a tower, and serves
    // each raised request once.
    logic        lookup;
    logic        readback_fire;
    logic        readback_busy;
    logic        readback_read;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;

    assign lookup = port_valid & in_accept;
    assign readback_fire = rb_req & ~readback_busy & ~port_valid;
    assign read_enable = lookup | readback_fire;
    assign read_address = port_valid ? port_data[31:26] : rb_row;

    table_ram u_table (
        .clk           (clk),
        .test_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .hclk          (hclk),
        .write_enable  (tbl_we),
        .write_address (tbl_waddr),
        .write_data    (tbl_wdata)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            readback_busy <= 1'b0;
            readback_read <= 1'b0;
            rb_done <= 1'b0;
        end else begin
            readback_busy <= readback_fire | (readback_busy & rb_req);
            readback_read <= readback_fire;
            rb_done <= readback_read;
        end
    end

    // LOOKUP STAGE
    logic        read_valid;
    logic [3:0]  read_epoch;
    logic [12:0] read_long;
    logic [12:0] read_short;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= lookup;
        end
    end

    always_ff @(posedge clk) begin
        read_epoch <= in_epoch;
        read_long <= port_data[25:13];
        read_short <= port_data[12:0];
    end

    // ROW REGISTER
    logic        row_valid;
    logic [3:0]  row_epoch;
    logic [12:0] row_long;
    logic [12:0] row_short;
    logic [63:0] row;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        row_epoch <= read_epoch;
        row_long <= read_long;
        row_short <= read_short;
        row <= read_data;
    end

    assign rb_data = row;

    // MULTIPLY STAGE 1
    // Each Et is multiplied by the two nibbles of the fraction. Code 0 stands
    // for 256/256 and is resolved in stage 2, to keep its decode out of the
    // multipliers.
    logic [SPLITS-1:0]       partial_valid;
    logic [SPLITS-1:0]       partial_whole;
    logic [3:0]              partial_epoch;
    logic [12:0]             partial_long;
    logic [12:0]             partial_short;
    logic [SPLITS-1:0][2:0]  partial_bank;
    logic [SPLITS-1:0][4:0]  partial_addr;
    logic [SPLITS-1:0][16:0] partial_long_high;
    logic [SPLITS-1:0][16:0] partial_long_low;
    logic [SPLITS-1:0][16:0] partial_short_high;
    logic [SPLITS-1:0][16:0] partial_short_low;

    always_ff @(posedge clk) begin
        if (rst) begin
            partial_valid <= '0;
        end else begin
            for (int i = 0; i < SPLITS; i++) begin
                partial_valid[i] <= row_valid & (row[16*i+8 +: 5] < CELLS_PER_BANK);
            end
        end
    end

    always_ff @(posedge clk) begin
        partial_epoch <= row_epoch;
        partial_long <= row_long;
        partial_short <= row_short;
        for (int i = 0; i < SPLITS; i++) begin
            partial_whole[i] <= row[16*i +: 8] == 8'd0;
            partial_bank[i] <= row[16*i+13 +: 3];
            partial_addr[i] <= row[16*i+8 +: 5];
            partial_long_high[i] <= 17'(row_long) * 17'(row[16*i+4 +: 4]);
            partial_long_low[i] <= 17'(row_long) * 17'(row[16*i +: 4]);
            partial_short_high[i] <= 17'(row_short) * 17'(row[16*i+4 +: 4]);
            partial_short_low[i] <= 17'(row_short) * 17'(row[16*i +: 4]);
        end
    end

    // MULTIPLY STAGE 2
    logic [SPLITS-1:0]       product_valid;
    logic [3:0]              product_epoch;
    logic [SPLITS-1:0][2:0]  product_bank;
    logic [SPLITS-1:0][4:0]  product_addr;
    logic [SPLITS-1:0][12:0] product_long;
    logic [SPLITS-1:0][12:0] product_short;

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= '0;
        end else begin
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_epoch <= partial_epoch;
        product_bank <= partial_bank;
        product_addr <= partial_addr;
        for (int i = 0; i < SPLITS; i++) begin
            if (partial_whole[i]) begin
                product_long[i] <= partial_long;
                product_short[i] <= partial_short;
            end else begin
                product_long[i] <= 13'(({partial_long_high[i], 4'b0000} + 21'(partial_long_low[i])) >> 8);
                product_short[i] <= 13'(({partial_short_high[i], 4'b0000} + 21'(partial_short_low[i])) >> 8);
            end
        end
    end

    // SHARE REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            grp_valid <= 1'b0;
            share_valid <= '0;
        end else begin
            grp_valid <= |product_valid;
            share_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        grp_epoch <= product_epoch;
        share_bank <= product_bank;
        share_addr <= product_addr;
        share_long <= product_long;
        share_short <= product_short;
    end

endmodule
