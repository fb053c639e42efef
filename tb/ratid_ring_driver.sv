// Configuration ring driver

`timescale 1ns / 1ps

module ratid_ring_driver
  import ratid_bench_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_dout,
  output logic ring_din,
  output logic ring_shift,
  output logic ring_update
);

  logic [255:0] image_memory [0:NCFG-1];

  // Controls
  int          requests[$];
  bit          overlap = 0;
  bit          auto_loads = 0;
  int          auto_gap_limit = 200;
  bit          random_mode = 0;
  int unsigned random_state = 32'h0000_0002;

  // Load state
  bit shifting = 0;
  int loading = -1;
  int position = 0;
  int update_config = -1;
  int auto_wait = 0;
  int loads_done = 0;
  int loads_aborted = 0;

  // Ring model and reset tracking
  logic [255:0] ring_model = '0;
  bit reset_ever = 0;
  int quiet_edges = 0;

  initial begin
    $readmemh("tests/cases/configs.hex", image_memory);
    ring_din = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
  end

  function automatic bit busy();
    return shifting || update_config >= 0 || requests.size() > 0;
  endfunction

  always @(posedge ring_clk) begin
    logic next_din;
    logic next_shift;
    logic next_update;

    next_din = 1'(next_random(random_state));
    next_shift = 1'b0;
    next_update = 1'b0;

    if (!ring_rst_n) begin
      if (shifting || update_config >= 0) begin
        loads_aborted++;
        note($sformatf("ring: load of configuration %0d abandoned at bit %0d by ring_rst_n", loading, position));
      end
      shifting = 0;
      loading = -1;
      position = 0;
      update_config = -1;
      ring_model = '0;
      reset_ever = 1;
      quiet_edges = 0;
    end else begin
      // Compare the ring output with the model
      if (reset_ever && !random_mode && ring_dout !== ring_model[0])
        fail($sformatf("ring_dout %b, expected %b", ring_dout, ring_model[0]));

      // Record the update edge
      if (ring_update === 1'b1 && update_config >= 0) begin
        add_config_event(update_config);
        loads_done++;
        note($sformatf("ring: configuration %0d updated", update_config));
        update_config = -1;
      end

      if (ring_shift === 1'b1)
        ring_model = {ring_din, ring_model[255:1]};

      if (quiet_edges < 4)
        quiet_edges++;

      if (random_mode) begin
        next_shift = 1'(next_random(random_state));
        next_update = random_below(random_state, 20) == 0;
      end else if (quiet_edges >= 4) begin
        // Finish the image with its update pulse
        if (shifting && position == 256) begin
          shifting = 0;
          next_update = 1'b1;
          update_config = loading;
        end

        // Start the next image, at the update edge only with overlap
        if (!shifting && (overlap || !next_update)) begin
          if (requests.size() > 0) begin
            loading = requests.pop_front();
            shifting = 1;
            position = 0;
          end else if (auto_loads) begin
            if (auto_wait == 0) begin
              loading = random_below(random_state, NCFG);
              shifting = 1;
              position = 0;
              auto_wait = random_below(random_state, auto_gap_limit + 1);
            end else begin
              auto_wait--;
            end
          end
        end

        // Shift one bit, bit 0 first
        if (shifting) begin
          next_din = image_memory[loading][position];
          next_shift = 1'b1;
          position++;
        end
      end
    end

    ring_din <= next_din;
    ring_shift <= next_shift;
    ring_update <= next_update;
  end

endmodule
