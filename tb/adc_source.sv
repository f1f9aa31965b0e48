// =============================================================================
// adc_source.sv
// Five ADC sample streams with scheduled pulses
// =============================================================================

interface adc_source (
  input logic adc_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 5;
  localparam int FULL     = 1023;

  logic [9:0] data [CHANNELS];

  // Index of the sample driven since the latest rising edge
  longint     index = -1;

  // Data changes 1.0 to 4.5 ns after the rising edge
  realtime    data_delay = 2.5;

  int         level [CHANNELS];
  int         noise [CHANNELS];

  // Pulse samples, keyed by index * 8 + channel
  int         extra [longint];

  // Every sample driven, by index
  bit [CHANNELS-1:0][9:0] trace [$];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      data[channel]  = '0;
      level[channel] = 0;
      noise[channel] = 0;
    end
  end

  // ===========================================================================
  // Drive
  // ===========================================================================

  always @(posedge adc_clk) begin
    bit [CHANNELS-1:0][9:0] sample;

    index++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint key;
      int     value;

      key   = index * 8 + channel;
      value = level[channel];
      if (noise[channel] > 0)
        value += int'($urandom_range(2 * noise[channel])) - noise[channel];
      if (extra.exists(key)) begin
        value += extra[key];
        extra.delete(key);
      end
      if (value < 0)
        value = 0;
      if (value > FULL)
        value = FULL;
      sample[channel] = value[9:0];
    end
    trace.push_back(sample);

    #(data_delay);
    for (int channel = 0; channel < CHANNELS; channel++)
      data[channel] = sample[channel];
  end

  // ===========================================================================
  // Pulses
  // ===========================================================================

  function automatic void add(input int channel, input longint at, input int value);
    longint key;

    key = at * 8 + channel;
    if (extra.exists(key))
      extra[key] += value;
    else
      extra[key] = value;
  endfunction

  // Three samples above the level: lead and tail are percentages of height.
  // With delay 2 and attenuation 8/16 the zero crossing falls between the
  // second and the third sample whenever the tail is below twice the lead.
  function automatic void pulse(input int channel, input longint at, input int height,
                                input int lead = 50, input int tail = 25);
    add(channel, at, height * lead / 100);
    add(channel, at + 1, height);
    add(channel, at + 2, height * tail / 100);
  endfunction

  // Six-sample pulse for delays of 4 to 6
  function automatic void wide_pulse(input int channel, input longint at, input int height);
    int shape [6] = '{15, 50, 100, 70, 35, 10};

    for (int step = 0; step < 6; step++)
      add(channel, at + step, height * shape[step] / 100);
  endfunction

  function automatic void sample_at(input longint at, output int sample [CHANNELS]);
    for (int channel = 0; channel < CHANNELS; channel++)
      sample[channel] = int'(trace[at][channel]);
  endfunction

  function automatic void quiet(input int value);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      level[channel] = value;
      noise[channel] = 0;
    end
  endfunction

endinterface
