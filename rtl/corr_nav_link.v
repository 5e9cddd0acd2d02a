// Navigation link state

module corr_nav_link (
  input  wire clk,
  input  wire rst,
  input  wire nav_peer_up,
  output reg  nav_link_up,
  output wire active,
  output wire dropped
);

  reg peer_up;
  reg active_last;

  // Register the pin with nothing in front of it
  always @(posedge clk) begin
    peer_up <= nav_peer_up;
  end

  // Report this end ready once out of reset
  always @(posedge clk) begin
    nav_link_up <= !rst;
  end

  assign active = nav_link_up && peer_up;

  // Flag the cycle in which the link goes down
  always @(posedge clk) begin
    if (rst) begin
      active_last <= 1'b0;
    end else begin
      active_last <= active;
    end
  end

  assign dropped = active_last && !active;

endmodule
