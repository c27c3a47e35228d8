// Page pool and page chains of the ingress queue
module ing_queue_pages (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  input  logic        link,
  input  logic [3:0]  link_from,

  input  logic        release_valid,
  input  logic [15:0] release_mask,
  input  logic        refill_valid,
  input  logic [3:0]  refill_page,

  input  logic [3:0]  follow_page,
  output logic [3:0]  follow_next,

  output logic        spare_valid,
  output logic [3:0]  spare_page
);

  logic [15:0] free_map;
  logic [3:0]  next_page [16];

  // Lowest free page
  logic [3:0]  lowest_page;
  logic        map_empty;

  always_comb begin
    lowest_page = 4'd0;
    for (int page = 15; page >= 0; page--) begin
      if (free_map[page]) begin
        lowest_page = 4'(page);
      end
    end
  end

  assign map_empty = free_map == 16'd0;

  // Spare page
  // The spare is reloaded in the cycle it is taken, so one page can be handed out every cycle.
  // When the map is empty a released page goes straight to the spare, which keeps the spare
  // valid whenever any page is free.
  logic        reload;
  logic        use_refill;
  logic [15:0] taken_mask;
  logic [15:0] kept_mask;

  assign reload = !spare_valid || take;
  assign use_refill = reload && map_empty && release_valid && refill_valid;
  assign taken_mask = reload && !map_empty ? 16'(1) << lowest_page : 16'd0;
  assign kept_mask = use_refill ? 16'(1) << refill_page : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= 16'hFFFE;
      spare_valid <= 1'b1;
      spare_page <= 4'd0;
    end else begin
      assert (!(take && !spare_valid));
      assert (!(release_valid && (release_mask & free_map) != 16'd0));
      assert (!(release_valid && spare_valid && release_mask[spare_page]));
      free_map <= (free_map & ~taken_mask) | (release_valid ? release_mask & ~kept_mask : 16'd0);
      if (reload) begin
        spare_valid <= !map_empty || use_refill;
        spare_page <= map_empty ? refill_page : lowest_page;
      end
    end
  end

  // Page chains
  always_ff @(posedge clk) begin
    if (link) begin
      next_page[link_from] <= spare_page;
    end
  end

  assign follow_next = next_page[follow_page];

endmodule
