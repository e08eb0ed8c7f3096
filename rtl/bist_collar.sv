// Channel BIST collar

module bist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        sram_bist_men,
    output logic        sram_bist_wen,
    output logic        sram_bist_ren,
    output logic [7:0]  sram_bist_addr,
    output logic        sram_bist_data,
    input  logic [47:0] sample0_dout,
    input  logic [47:0] sample1_dout,
    input  logic [15:0] soft0_dout,
    input  logic [15:0] soft1_dout,
    output logic [3:0]  fail
);

    // Register the controls a second time after the pin registers, so an
    // operation reaches the SRAM ports two cycles after the channel pins.
    // The SRAMs sit at both ends of the channel and this stage can be placed
    // between them. A reset clears the enables at once.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_men <= 1'b0;
            sram_bist_wen <= 1'b0;
            sram_bist_ren <= 1'b0;
        end else begin
            sram_bist_men <= bist_men;
            sram_bist_wen <= bist_wen;
            sram_bist_ren <= bist_ren;
        end
    end

    always_ff @(posedge clk) begin
        sram_bist_addr <= bist_addr;
        sram_bist_data <= bist_data;
    end

    // Capture read data every cycle with nothing in front of the registers,
    // because the read takes up to 5.5 ns of the period at the slow corner
    logic [47:0] sample0_q;
    logic [47:0] sample1_q;
    logic [15:0] soft0_q;
    logic [15:0] soft1_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample0_q <= '0;
            sample1_q <= '0;
            soft0_q <= '0;
            soft1_q <= '0;
        end else begin
            sample0_q <= sample0_dout;
            sample1_q <= sample1_dout;
            soft0_q <= soft0_dout;
            soft1_q <= soft1_dout;
        end
    end

    // Delay check, expect and clear to meet the captured word
    logic [1:0] check_pipe;
    logic [1:0] expect_pipe;
    logic [1:0] clear_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_pipe <= '0;
            expect_pipe <= '0;
            clear_pipe <= '0;
        end else begin
            check_pipe <= {check_pipe[0], bist_check};
            expect_pipe <= {expect_pipe[0], bist_expect};
            clear_pipe <= {clear_pipe[0], bist_clear};
        end
    end

    // Compare every bit with the expected background
    logic [3:0] mismatch;

    assign mismatch[0] = |(sample0_q ^ {48{expect_pipe[1]}});
    assign mismatch[1] = |(sample1_q ^ {48{expect_pipe[1]}});
    assign mismatch[2] = |(soft0_q ^ {16{expect_pipe[1]}});
    assign mismatch[3] = |(soft1_q ^ {16{expect_pipe[1]}});

    // Keep the fail bits. A check in the same cycle as a clear still counts,
    // so that no result is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else begin
            fail <= (clear_pipe[1] ? 4'b0000 : fail) | (check_pipe[1] ? mismatch : 4'b0000);
        end
    end

endmodule
