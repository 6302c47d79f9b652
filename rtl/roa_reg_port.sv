// Register port crossing

module roa_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_ack,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        request_seen,
    output logic        access,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [15:0] access_wdata,
    input  logic [31:0] read_data
);

    logic        start;
    logic        ack_seen;
    logic        req_seen;

    logic        req_q;
    logic        reg_ack_q;
    logic        we_q;
    logic [7:0]  addr_q;
    logic [15:0] wdata_q;
    logic [31:0] reg_rdata_q;
    logic        ack_q;
    logic [31:0] rdata_q;

    // Take a request once the core side has dropped its last acknowledge
    assign start = reg_req && !req_q && !reg_ack_q && !ack_seen;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            req_q <= 1'b0;
            reg_ack_q <= 1'b0;
        end else if (start) begin
            req_q <= 1'b1;
        end else if (req_q && ack_seen) begin
            req_q <= 1'b0;
            reg_ack_q <= 1'b1;
        end else if (reg_ack_q && !reg_req) begin
            reg_ack_q <= 1'b0;
        end
    end

    // Hold the fields of the request
    // They have no reset, so that an access that already reached the core keeps them.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            we_q <= reg_we;
            addr_q <= reg_addr;
            wdata_q <= reg_wdata;
        end
    end

    // Load the read data on the edge that sees the acknowledge
    always_ff @(posedge reg_clk) begin
        if (req_q && ack_seen) begin
            reg_rdata_q <= rdata_q;
        end
    end

    assign reg_ack = reg_ack_q;
    assign reg_rdata = reg_rdata_q;

    // Bring the request into the core domain and the acknowledge back
    roa_sync u_req_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (req_q),
        .q    (req_seen)
    );

    // Take the acknowledge as high until it is seen low after a reset of this side, so that a new request
    // waits for the end of an access that the core domain is still finishing.
    roa_sync #(
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk  (reg_clk),
        .rst_n(reg_rst_n),
        .d    (ack_q),
        .q    (ack_seen)
    );

    // Carry out the access once and acknowledge it until the request falls
    assign request_seen = req_seen;
    assign access = req_seen && !ack_q;
    assign access_write = we_q;
    assign access_addr = addr_q;
    assign access_wdata = wdata_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= req_seen;
        end
    end

    // Hold the read data without reset, so that a core reset cannot change what the register side takes
    always_ff @(posedge core_clk) begin
        if (access) begin
            rdata_q <= read_data;
        end
    end

endmodule
