// Bin memories, sets X and Y

module ratid_bin_memory (
  input          clk,

  input  [5:0]   corr15_read_enable,
  input  [6:0]   corr15_read_row,
  input  [5:0]   corr15_write_enable,
  input  [6:0]   corr15_write_row,
  input  [62:0]  corr15_write_data,
  input  [5:0]   score15_read_enable,
  input  [20:0]  score15_read_row,
  output [377:0] read15_data,

  input  [3:0]   corr30_read_enable,
  input  [6:0]   corr30_read_row,
  input  [3:0]   corr30_write_enable,
  input  [6:0]   corr30_write_row,
  input  [62:0]  corr30_write_data,
  input  [3:0]   score30_read_enable,
  input  [13:0]  score30_read_row,
  output [251:0] read30_data
);

  genvar set;
  genvar file;

  // Bank index is set * files + file, set 0 being X
  generate
    for (set = 0; set < 2; set = set + 1) begin : g_set
      for (file = 0; file < 3; file = file + 1) begin : g_file15
        localparam BANK = 3 * set + file;

        wire unused_msb;

        ratid_bin_bank u_bank (
          .clk       (clk),
          .ren_in    (corr15_read_enable[BANK] | score15_read_enable[BANK]),
          .raddr_in  (corr15_read_enable[BANK] ? corr15_read_row : score15_read_row[7*file +: 7]),
          .rdata_out ({unused_msb, read15_data[63*BANK +: 63]}),
          .wen_in    (corr15_write_enable[BANK]),
          .waddr_in  (corr15_write_row),
          .wdata_in  ({1'b0, corr15_write_data})
        );
      end

      for (file = 0; file < 2; file = file + 1) begin : g_file30
        localparam BANK = 2 * set + file;

        wire unused_msb;

        ratid_bin_bank u_bank (
          .clk       (clk),
          .ren_in    (corr30_read_enable[BANK] | score30_read_enable[BANK]),
          .raddr_in  (corr30_read_enable[BANK] ? corr30_read_row : score30_read_row[7*file +: 7]),
          .rdata_out ({unused_msb, read30_data[63*BANK +: 63]}),
          .wen_in    (corr30_write_enable[BANK]),
          .waddr_in  (corr30_write_row),
          .wdata_in  ({1'b0, corr30_write_data})
        );
      end
    end
  endgenerate

endmodule
