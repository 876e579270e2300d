// Decoder lane schedule
package icd_decoder_pkg;

  // Block column of a lane's slot
  function automatic int column_of(input int lanes, input int lane, input int slot);
    return slot * lanes + lane;
  endfunction

  // Layer in which a block column is empty
  function automatic int empty_layer(input int column);
    return (column + column / 8) % 4;
  endfunction

  function automatic int reads_per_layer(input int lanes);
    return 24 / lanes;
  endfunction

  // Five stages lie between the last read and the first dependent read, and the
  // slots that the previous layer left out hide 8 / lanes cycles of that gap.
  function automatic int layer_period(input int lanes);
    return 24 / lanes + 5 - 8 / lanes;
  endfunction

  // Slot that a lane reads, and later writes, at an index of a layer. A layer reads
  // first the slots that the layer before it left out, then those that the next
  // layer reads after its own free slots, and last those that the next layer
  // leaves out. Writes follow the same order, so each next-layer read finds its
  // write landed.
  function automatic int read_slot(input int lanes, input int layer, input int lane, input int index);
    int count;
    int group;
    int found;
    count = 0;
    found = 0;
    for (int step = 0; step < 3; step++) begin
      group = (layer + 3 - step) % 4;
      for (int slot = 0; slot < 32 / lanes; slot++) begin
        if (empty_layer(column_of(lanes, lane, slot)) == group) begin
          if (count == index) begin
            found = slot;
          end
          count++;
        end
      end
    end
    return found;
  endfunction

  // Circulant shift of the block that a lane reads at an index of a layer
  function automatic int read_shift(input int lanes, input int layer, input int lane, input int index);
    return icd_code_pkg::SHIFT[layer][column_of(lanes, lane, read_slot(lanes, layer, lane, index))];
  endfunction

endpackage
