// Edges from the last edge of input frame f at a tile (E(383 + 256 f)) to its psum of tag 0.
localparam int ELEMENT_PSUM_LATENCY = 225;
