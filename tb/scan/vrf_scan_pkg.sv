package vrf_scan_pkg;

  // One scan chain seen from its ports. Each bit driven into scan_in must leave at scan_out
  // exactly as many edges later as the chain has flops. The scan flops drive QN only and each
  // takes the complement of the one before, so the bit comes out inverted when that count is
  // odd.
  class scan_chain;

    string name;
    int port;              // bit of scan_in and scan_out
    int length;            // flops from the chain file
    bit driven [$];        // bits into scan_in, oldest first
    int first_known;       // first edge after which scan_out was known
    int checked;
    int mismatches;
    int early;             // known before the chain could have carried a driven bit
    string first_fault;

    function new(string chain_name, int chain_port, int chain_length);
      name = chain_name;
      port = chain_port;
      length = chain_length;
      first_known = 0;
      checked = 0;
      mismatches = 0;
      early = 0;
      first_fault = "";
    endfunction

    function bit next_bit();
      bit value;
      value = 1'($urandom());
      driven.push_back(value);
      return value;
    endfunction

    // scan_out after edge number edge_number (the first edge of the shift is 1). With
    // from_unknown the flops started unknown, so scan_out must stay unknown until exactly the
    // edge at which the first driven bit arrives.
    function void check(int edge_number, logic value, bit from_unknown);
      bit expected;
      if (!$isunknown(value) && first_known == 0) begin
        first_known = edge_number;
      end
      if (edge_number < length) begin
        if (from_unknown && !$isunknown(value)) begin
          early++;
          if (first_fault == "") begin
            first_fault = $sformatf("scan_out known (%b) after edge %0d, before the first bit could arrive", value, edge_number);
          end
        end
        return;
      end
      expected = driven[edge_number - length] ^ length[0];
      checked++;
      if (value !== expected) begin
        mismatches++;
        if (first_fault == "") begin
          first_fault = $sformatf("scan_out %b after edge %0d, expected %b (bit driven before edge %0d)",
                                  value, edge_number, expected, edge_number - length + 1);
        end
      end
    endfunction

    function bit passed();
      return checked > 0 && mismatches == 0 && early == 0;
    endfunction

    function string summary();
      return $sformatf("%s scan_in[%0d] to scan_out[%0d]: %0d flops, %0s, first known after edge %0d, %0d bits checked, %0d wrong%s",
                       name, port, port, length, length[0] ? "inverting" : "not inverting", first_known, checked,
                       mismatches + early, (first_fault == "") ? "" : {", first fault: ", first_fault});
    endfunction

  endclass

  // Reads the lines "chain INDEX FLOPS SCAN_IN SCAN_OUT" of a chain file written at placement.
  // Returns the flop count of each chain by index, or an empty list when the file can't be read.
  function automatic void read_chain_file(string path, output int lengths [$]);
    int channel;
    string line;
    int index;
    int flops;
    lengths.delete();
    channel = $fopen(path, "r");
    if (channel == 0) begin
      return;
    end
    while ($fgets(line, channel) > 0) begin
      if ($sscanf(line, "chain %d %d", index, flops) == 2) begin
        if (index != lengths.size()) begin
          $display("SCAN FAIL %s: chain %0d out of order", path, index);
          lengths.delete();
          break;
        end
        lengths.push_back(flops);
      end
    end
    $fclose(channel);
  endfunction

endpackage
