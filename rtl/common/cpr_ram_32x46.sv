// 32x46 two-port register file, read data registered in the macro
module cpr_ram_32x46 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data
);

    fakeregfile_32x46 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .rclk      (clk),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}}),
        .wen_in    (write_enable),
        .wclk      (clk)
    );

endmodule
