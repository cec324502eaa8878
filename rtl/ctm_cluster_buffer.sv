// Cluster buffer

module ctm_cluster_buffer #(
    parameter int NSLOT = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                test_mode,
    input  logic                buf_wr_req,
    input  logic                buf_wr_empty,
    input  logic                buf_wr_sync,
    input  logic                buf_wr_restart,
    input  logic [NSLOT*32-1:0] buf_wr_words,
    input  logic                buf_depth_clear,
    input  logic                buf_rd_en,
    input  logic [7:0]          buf_rd_addr,
    output logic [11:0]         written_frame,
    output logic [8:0]          written_depth,
    output logic                pending_write,
    output logic [7:0]          pending_entry,
    output logic [NSLOT*32-1:0] buf_rd_words
);

    logic [11:0]          frame_next;
    logic [11:0]          frame_loaded;
    logic                 write_en;
    logic                 write_restart;
    logic [7:0]           write_addr;
    logic                 write_empty;
    logic [8:0]           depth;
    logic                 counting;

    // Number the frame as the finder numbered it
    assign frame_next = buf_wr_sync ? 12'd0 : frame_loaded + 12'd1;

    // Load the port 0 flops at edges only, never by reset
    always_ff @(posedge clk) begin
        write_en <= buf_wr_req;
        write_restart <= buf_wr_restart;
        if (buf_wr_req) begin
            write_addr <= frame_next[7:0];
            write_empty <= buf_wr_empty;
        end
    end

    // Track the written frame and the depth since the sync frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_loaded <= 12'd0;
            written_frame <= 12'd0;
            depth <= 9'd0;
            counting <= 1'b0;
        end else begin
            if (buf_wr_req) begin
                frame_loaded <= frame_next;
            end
            if (write_en) begin
                written_frame <= frame_loaded;
            end
            if (buf_depth_clear) begin
                depth <= 9'd0;
                counting <= 1'b0;
            end else if (write_en && write_restart) begin
                depth <= 9'd1;
                counting <= 1'b1;
            end else if (write_en && counting && depth != 9'd256) begin
                depth <= depth + 9'd1;
            end
        end
    end

    assign written_depth = buf_depth_clear ? 9'd0 : depth;

    // Show the write that the macros capture at the next edge
    assign pending_write = write_en;
    assign pending_entry = write_addr;

    // One RAM per slot; the finder's word flops hold still through the write cycle
    for (genvar s = 0; s < NSLOT; s++) begin : g_slot
        logic [31:0] unused_rdata;
        logic [31:0] write_word;

        assign write_word = buf_wr_words[32*s +: 32] & ~{32{write_empty}};

        ctm_sram_256x32 u_sram (
            .clk       (clk),
            .test_mode (test_mode),
            .p0_en     (write_en),
            .p0_write  (1'b1),
            .p0_addr   (write_addr),
            .p0_wdata  (write_word),
            .p0_rdata  (unused_rdata),
            .p1_en     (buf_rd_en),
            .p1_addr   (buf_rd_addr),
            .p1_rdata  (buf_rd_words[32*s +: 32])
        );
    end

endmodule
