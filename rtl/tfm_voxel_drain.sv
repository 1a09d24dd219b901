module tfm_voxel_drain (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,

  input  logic        drain_start,
  input  logic        drain_half,
  output logic        drain_done,
  output logic        drain_idle,

  output logic        drain_read_valid,
  input  logic        drain_read_ready,
  output logic [7:0]  drain_read_address,
  input  logic        drain_data_valid,
  input  logic [31:0] drain_data,

  output logic        voxel_tvalid,
  input  logic        voxel_tready,
  output logic [31:0] voxel_tdata,
  output logic        voxel_tlast
);

  localparam int DEPTH = 4;

  // packet state
  logic       active;
  logic       half;
  logic [6:0] read_count;
  logic [2:0] outstanding;
  logic       grant;
  logic       pop;
  logic       sent_last;

  assign drain_read_valid = active && !read_count[6] && outstanding != 3'(DEPTH);
  assign drain_read_address = {half, read_count[5:0], 1'b0};
  assign grant = drain_read_valid && drain_read_ready;
  assign sent_last = voxel_tvalid && voxel_tready && voxel_tlast;

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(drain_start && active));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      active <= 1'b0;
      half <= 1'b0;
      read_count <= 7'd0;
    end else if (drain_start) begin
      active <= 1'b1;
      half <= drain_half;
      read_count <= 7'd0;
    end else begin
      if (sent_last) begin
        active <= 1'b0;
      end
      if (grant) begin
        read_count <= read_count + 7'd1;
      end
    end
  end

  // reads granted and words not yet in the output register
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      outstanding <= 3'd0;
    end else if (grant && !pop) begin
      outstanding <= outstanding + 3'd1;
    end else if (pop && !grant) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // word buffer, sized so that no granted read can find it full
  logic [DEPTH-1:0][31:0] buffer;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;

  assign pop = count != 3'd0 && (!voxel_tvalid || voxel_tready);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (drain_data_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (drain_data_valid && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !drain_data_valid) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_data_valid) begin
      buffer[write_pointer] <= drain_data;
    end
  end

  // output word
  logic [31:0] output_word;

  assign output_word = buffer[read_pointer];

  // output register
  logic [5:0] beat;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      voxel_tvalid <= 1'b0;
      voxel_tdata <= 32'd0;
      voxel_tlast <= 1'b0;
      beat <= 6'd0;
    end else if (pop) begin
      voxel_tvalid <= 1'b1;
      voxel_tdata <= output_word;
      voxel_tlast <= beat == 6'd63;
      beat <= beat + 6'd1;
    end else if (voxel_tready) begin
      voxel_tvalid <= 1'b0;
    end
  end

  assign drain_idle = !active;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= sent_last;
    end
  end

endmodule
