package tb_solver_case_pkg;
  import tfm_pkg::*;

  // the jobs of a tile in issue order: transmit, then receive groups 0 to 5
  localparam int TRANSMIT_RAYS = 256;
  localparam int RECEIVE_RAYS = 384;
  localparam int TILE_RAYS = TRANSMIT_RAYS + 6 * RECEIVE_RAYS;

  // case file: configuration, tile position, 40 x 64 times, setups in issue order
  localparam int CONFIG_WORDS = 22;
  localparam int TIMES_AT = CONFIG_WORDS + 3;
  localparam int SETUPS_AT = TIMES_AT + 40 * 64;
  localparam int FILE_WORDS = SETUPS_AT + 4 * TILE_RAYS;

  // rays past the tile belong to a second transmit job, into half 1
  function automatic tfm_tag_t expected_tag(input int index);
    tfm_tag_t tag;
    int       in_job;
    int       group;
    if (index < TRANSMIT_RAYS || index >= TILE_RAYS) begin
      tag.receive = 1'b0;
      tag.address = {1'b0, 1'(index >= TILE_RAYS), 6'(index % TRANSMIT_RAYS / 4), 1'(index % 4 / 2)};
      tag.upper = 1'(index % 2);
    end else begin
      group = (index - TRANSMIT_RAYS) / RECEIVE_RAYS;
      in_job = (index - TRANSMIT_RAYS) % RECEIVE_RAYS;
      tag.receive = 1'b1;
      tag.address = {1'(group % 2), 6'(in_job / 6), 2'(in_job % 6 / 2)};
      tag.upper = 1'(in_job % 2);
    end
    return tag;
  endfunction

endpackage
