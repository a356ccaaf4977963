`timescale 1ns/1ps

// the BIST enable is named as the routed netlist keeps it, so this serves only there
module power_window;

  always @(posedge cmap_tb.clk) begin
    if (cmap_tb.vin_valid && cmap_tb.vin_ready && cmap_tb.vin_first) begin
      $display("WINDOW sweep %0.3f", $realtime);
    end
  end

  always @(cmap_tb.dut.\u_bist_ctrl.bist_enable ) begin
    $display("WINDOW bist_enable %0b %0.3f", cmap_tb.dut.\u_bist_ctrl.bist_enable , $realtime);
  end

endmodule
