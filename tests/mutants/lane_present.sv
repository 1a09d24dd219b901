module lane_present
  import tfm_pkg::*;
  import ray_class_pkg::*;
(
  input  logic [6:1]      slot_valid,
  input  tfm_tag_t [6:1]  slot_tag,
  input  logic            input_full,
  input  tfm_tag_t        input_tag,
  input  logic            unit_busy,
  input  tfm_tag_t        unit_tag,
  input  logic            time_valid,
  input  tfm_tag_t        time_tag,
  output logic [3:0][3:0] present
);

  // the positions that hold a ray: slots 1 to 6, the time unit's input
  // register, the time unit and the output register
  logic [8:0]     valid;
  tfm_tag_t [8:0] tag;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      valid[k-1] = slot_valid[k];
      tag[k-1] = slot_tag[k];
    end
    valid[6] = input_full;
    tag[6] = input_tag;
    valid[7] = unit_busy;
    tag[7] = unit_tag;
    valid[8] = time_valid;
    tag[8] = time_tag;
    for (int c = 0; c < 4; c++) begin
      present[c] = '0;
      for (int k = 0; k < 9; k++) begin
        present[c] = present[c] + 4'(valid[k] && ray_class(tag[k])[c]);
      end
    end
  end

endmodule
