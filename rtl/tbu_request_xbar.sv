// Request crossbar

module tbu_request_xbar
  import tbu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_CH-1:0]         lookup_valid,
  input  lookup_t                   lookup [NUM_CH],
  input  logic [1:0]                lookup_bank [NUM_CH],
  output logic [NUM_CH-1:0]         lookup_grant,
  input  logic [NUM_BANKS-1:0]      bank_block,
  output logic [NUM_BANKS-1:0]      bank_valid,
  output logic [CH_W-1:0]           bank_ch [NUM_BANKS],
  output lookup_t                   bank_lookup [NUM_BANKS]
);

  // Requests per bank
  logic [NUM_CH-1:0] request [NUM_BANKS];

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int ch = 0; ch < NUM_CH; ch++) begin
        request[bank][ch] = lookup_valid[ch] && lookup_bank[ch] == 2'(bank) && !bank_block[bank];
      end
    end
  end

  // Rank the channels of each bank from its one-hot pointer
  // ahead[bank][other][ch] is set when the round robin that starts at the
  // pointer reaches channel other before channel ch. It depends on flops only.
  logic [NUM_CH-1:0] pointer [NUM_BANKS];
  logic [NUM_CH-1:0] ahead [NUM_BANKS][NUM_CH];

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int other = 0; other < NUM_CH; other++) begin
        ahead[bank][other] = '0;
        for (int ch = 0; ch < NUM_CH; ch++) begin
          for (int start = 0; start < NUM_CH; start++) begin
            if ((other - start + NUM_CH) % NUM_CH < (ch - start + NUM_CH) % NUM_CH) begin
              ahead[bank][other][ch] = ahead[bank][other][ch] || pointer[bank][start];
            end
          end
        end
      end
    end
  end

  // Grant each request that no request ranked ahead of it competes with
  logic [NUM_CH-1:0] beaten [NUM_BANKS];
  logic [NUM_CH-1:0] grant [NUM_BANKS];

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int ch = 0; ch < NUM_CH; ch++) begin
        beaten[bank][ch] = 1'b0;
        for (int other = 0; other < NUM_CH; other++) begin
          if (other != ch) begin
            beaten[bank][ch] = beaten[bank][ch] || (request[bank][other] && ahead[bank][other][ch]);
          end
        end
        grant[bank][ch] = request[bank][ch] && !beaten[bank][ch];
      end
      bank_valid[bank] = |request[bank];
    end
  end

  // Answer each channel for the bank that it names, whether or not it asks
  // The ingress admits on a grant only a head that it offered, so the answer
  // leaves out the channel's own valid. The other valids arrive last and pass
  // through two gates only, apart from the wide steering below.
  logic [NUM_CH-1:0] same_bank [NUM_CH];
  logic [NUM_CH-1:0] ranked_ahead [NUM_CH];
  logic [NUM_CH-1:0] blocked;
  logic [NUM_CH-1:0] overtaken;

  always_comb begin
    for (int ch = 0; ch < NUM_CH; ch++) begin
      blocked[ch] = bank_block[lookup_bank[ch]];
      overtaken[ch] = 1'b0;
      for (int other = 0; other < NUM_CH; other++) begin
        same_bank[ch][other] = other != ch && lookup_bank[other] == lookup_bank[ch];
        ranked_ahead[ch][other] = ahead[lookup_bank[ch]][other][ch];
        overtaken[ch] = overtaken[ch] || (lookup_valid[other] && same_bank[ch][other] && ranked_ahead[ch][other]);
      end
      lookup_grant[ch] = !blocked[ch] && !overtaken[ch];
    end
  end

  // Steer the granted lookup to each bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_lookup[bank] = '0;
      bank_ch[bank] = '0;
      for (int ch = 0; ch < NUM_CH; ch++) begin
        if (grant[bank][ch]) begin
          bank_lookup[bank] = bank_lookup[bank] | lookup[ch];
          bank_ch[bank] = bank_ch[bank] | CH_W'(ch);
        end
      end
    end
  end

  // Move the pointer past the granted channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        pointer[bank] <= NUM_CH'(1);
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_valid[bank]) begin
          pointer[bank] <= {grant[bank][NUM_CH-2:0], grant[bank][NUM_CH-1]};
        end
      end
    end
  end

endmodule
