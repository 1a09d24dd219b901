package ray_class_pkg;

  import tfm_pkg::*;

  // receive rays of delay half 0 and 1, transmit rays of transmit half 0 and 1
  function automatic logic [3:0] ray_class(tfm_tag_t tag);
    if (tag.receive) begin
      ray_class = tag.address[8] ? 4'b0010 : 4'b0001;
    end else begin
      ray_class = tag.address[7] ? 4'b1000 : 4'b0100;
    end
  endfunction

endpackage
