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

  logic [RING_BITS-1:0] image_memory [0:NCFG-1];

  // Controls
  int          requests[$];
  bit          overlap = 0;
  bit          auto_loads = 0;
  int          auto_gap_limit = 200;
  bit          random_mode = 0;
  bit          fill_unused = 1;
  bit          hold_update = 0;
  int unsigned random_state = 32'h0000_0002;

  // Load state
  bit shifting = 0;
  int loading = -1;
  logic [RING_BITS-1:0] image = '0;
  int position = 0;
  int update_config = -1;
  int auto_wait = 0;
  int loads_done = 0;
  int loads_aborted = 0;

  // Ring model and reset tracking
  logic [RING_BITS-1:0] ring_model = '0;
  bit reset_ever = 0;
  int quiet_edges = 0;

  initial begin
    $readmemh(case_file("configs.hex"), image_memory);
    ring_din = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
  end

  // Check the images against the ring layout
  // The ring resets count as loads of configuration 0, so its used bits must
  // be the reset value of ring_upd.
  initial begin
    #1;
    for (int k = 0; k < NCFG; k++)
      if ($isunknown(image_memory[k]))
        fail($sformatf("configs.hex line %0d is missing or unknown", k));
    if (image_memory[0][CONFIG_BITS-1:0] !== CONFIG_DEFAULTS)
      fail($sformatf("configuration 0 is %h, the reset value of ring_upd is %h",
                     image_memory[0][CONFIG_BITS-1:0], CONFIG_DEFAULTS));
  end

  // Take an image, with random bits in the unused part
  function automatic void begin_image(int index);
    loading = index;
    image = image_memory[index];
    if (fill_unused)
      for (int i = CONFIG_BITS; i < RING_BITS; i++)
        image[i] = 1'(next_random(random_state));
    shifting = 1;
    position = 0;
  endfunction

  function automatic bit busy();
    return shifting || update_config >= 0 || requests.size() > 0;
  endfunction

  function automatic bit shifted_in();
    return shifting && position == RING_BITS && requests.size() == 0;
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
        ring_model = {ring_din, ring_model[RING_BITS-1:1]};

      if (quiet_edges < 4)
        quiet_edges++;

      if (random_mode) begin
        next_shift = 1'(next_random(random_state));
        next_update = random_below(random_state, 20) == 0;
      end else if (quiet_edges >= 4) begin
        // Finish the image with its update pulse, unless held back
        if (shifting && position == RING_BITS && !hold_update) begin
          shifting = 0;
          next_update = 1'b1;
          update_config = loading;
        end

        // Start the next image, at the update edge only with overlap
        if (!shifting && (overlap || !next_update)) begin
          if (requests.size() > 0) begin
            begin_image(requests.pop_front());
          end else if (auto_loads) begin
            if (auto_wait == 0) begin
              begin_image(random_below(random_state, NCFG));
              auto_wait = random_below(random_state, auto_gap_limit + 1);
            end else begin
              auto_wait--;
            end
          end
        end

        // Shift one bit, bit 0 first
        if (shifting && position < RING_BITS) begin
          next_din = image[position];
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
