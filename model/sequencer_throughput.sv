module sequencer_throughput;

  localparam int THREADS = 16;
  localparam int LOOP_CYCLES = 7;
  localparam int ROUND_TRIP_CYCLES = 12;
  localparam int BEAT_CYCLES = 4;
  localparam int VECTOR_WORDS = 16;
  localparam int WAIT_LIMIT = 8;
  localparam int WARMUP_CYCLES = 5000;
  localparam int MEASURE_CYCLES = 100000;
  localparam int RING = 64;

  typedef enum int {FREE, LOADING, READY, DONE, UNLOADING} thread_state_t;
  typedef enum int {BUFFER_FREE, BUFFER_FULL, BUFFER_WRITING} load_state_t;
  typedef enum int {UNLOAD_FREE, UNLOAD_READING, UNLOAD_WAITING} unload_state_t;

  thread_state_t thread_state [THREADS];
  int thread_pointer [THREADS];
  int thread_remaining [THREADS];
  int thread_next_pick [THREADS];

  // header-vector ports taken by the slots, per half and cycle
  bit read_taken [2][RING];
  bit write_taken [2][RING];
  int finish_ring [RING][$];

  load_state_t load_state [2];
  int load_thread [2];
  int load_words [2];
  int load_wait [2];
  unload_state_t unload_state [2];
  int unload_thread [2];
  int unload_words [2];
  int unload_wait [2];
  int unload_free_cycle [2];
  bit skip_slot [2];

  int credit_arrivals [$];
  int round_robin [2];
  int priority_slot;
  longint actions;
  longint vectors_out;
  int random_state;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fff_ffff;
  endfunction

  function automatic int free_threads(input int half);
    int count;
    count = 0;
    for (int t = half; t < THREADS; t += 2)
      if (thread_state[t] == FREE)
        count++;
    return count;
  endfunction

  function automatic int find_thread(input int half, input thread_state_t state);
    for (int t = half; t < THREADS; t += 2)
      if (thread_state[t] == state)
        return t;
    return -1;
  endfunction

  // round-robin ready thread of a slot, optionally avoiding one action bank
  function automatic int candidate(input int slot, input int cycle, input int avoid_bank);
    for (int step = 1; step <= THREADS / 2; step++) begin
      int t;
      t = 2 * ((round_robin[slot] + step) % (THREADS / 2)) + slot;
      if (thread_state[t] == READY && thread_next_pick[t] <= cycle && (thread_pointer[t] % 4) != avoid_bank)
        return t;
    end
    return -1;
  endfunction

  task automatic start_action(input int t, input int cycle, input int actions_per_vector);
    int operation;
    operation = next_random() % 4;
    if (operation != 3)
      read_taken[t % 2][(cycle + 3) % RING] = 1'b1;
    if (operation != 0)
      write_taken[t % 2][(cycle + 6) % RING] = 1'b1;
    thread_next_pick[t] = cycle + LOOP_CYCLES;
    thread_pointer[t]++;
    thread_remaining[t]--;
    if (thread_remaining[t] == 0)
      finish_ring[(cycle + LOOP_CYCLES) % RING].push_back(t);
    round_robin[t % 2] = t / 2;
    if (cycle >= WARMUP_CYCLES)
      actions++;
  endtask

  task automatic run(input int actions_per_vector, input int supply_period, output real rate);
    int cycle;
    int tokens;
    int pick [2];

    for (int t = 0; t < THREADS; t++) begin
      thread_state[t] = FREE;
      thread_next_pick[t] = 0;
    end
    for (int half = 0; half < 2; half++) begin
      load_state[half] = BUFFER_FREE;
      unload_state[half] = UNLOAD_FREE;
      load_wait[half] = 0;
      unload_wait[half] = 0;
      round_robin[half] = 0;
      for (int slot = 0; slot < RING; slot++) begin
        read_taken[half][slot] = 1'b0;
        write_taken[half][slot] = 1'b0;
      end
    end
    for (int slot = 0; slot < RING; slot++)
      finish_ring[slot].delete();
    credit_arrivals.delete();
    credit_arrivals.push_back(ROUND_TRIP_CYCLES + BEAT_CYCLES);
    credit_arrivals.push_back(ROUND_TRIP_CYCLES + BEAT_CYCLES);
    priority_slot = 0;
    actions = 0;
    vectors_out = 0;
    tokens = 2 * supply_period;
    random_state = 32'h1234_5678 + actions_per_vector;

    for (cycle = 0; cycle < WARMUP_CYCLES + MEASURE_CYCLES; cycle++) begin
      int ring_slot;
      ring_slot = cycle % RING;

      // fair share of the ingress
      if (supply_period > 0 && tokens < 2 * supply_period)
        tokens++;

      // vector arrival after a credit round trip and four beats
      if (credit_arrivals.size() > 0 && credit_arrivals[0] <= cycle &&
          (supply_period == 0 || tokens >= supply_period)) begin
        int half;
        void'(credit_arrivals.pop_front());
        if (supply_period > 0)
          tokens -= supply_period;
        if (load_state[0] == BUFFER_FREE && load_state[1] == BUFFER_FREE)
          half = (free_threads(1) > free_threads(0)) ? 1 : 0;
        else
          half = (load_state[0] == BUFFER_FREE) ? 0 : 1;
        load_state[half] = BUFFER_FULL;
      end

      // threads that finished their last action
      foreach (finish_ring[ring_slot][i])
        thread_state[finish_ring[ring_slot][i]] = DONE;
      finish_ring[ring_slot].delete();

      // pick
      for (int slot = 0; slot < 2; slot++) begin
        skip_slot[slot] = (load_wait[slot] >= WAIT_LIMIT) || (unload_wait[slot] >= WAIT_LIMIT);
        if (load_wait[slot] >= WAIT_LIMIT)
          load_wait[slot] = 0;
        if (unload_wait[slot] >= WAIT_LIMIT)
          unload_wait[slot] = 0;
      end
      pick[0] = -1;
      pick[1] = -1;
      begin
        int first;
        int second;
        int preferred;
        first = priority_slot;
        second = 1 - priority_slot;
        if (!skip_slot[first])
          pick[first] = candidate(first, cycle, -1);
        if (!skip_slot[second]) begin
          preferred = candidate(second, cycle, -1);
          if (pick[first] >= 0 && preferred >= 0 && (thread_pointer[preferred] % 4) == (thread_pointer[pick[first]] % 4)) begin
            pick[second] = candidate(second, cycle, thread_pointer[pick[first]] % 4);
            priority_slot = second;
          end else begin
            pick[second] = preferred;
          end
        end
      end
      for (int slot = 0; slot < 2; slot++)
        if (pick[slot] >= 0)
          start_action(pick[slot], cycle, actions_per_vector);

      // gearboxes on the ports the slots leave free
      for (int half = 0; half < 2; half++) begin
        if (load_state[half] == BUFFER_FULL) begin
          int t;
          t = find_thread(half, FREE);
          if (t >= 0) begin
            thread_state[t] = LOADING;
            load_thread[half] = t;
            load_words[half] = VECTOR_WORDS;
            load_state[half] = BUFFER_WRITING;
          end
        end
        if (load_state[half] == BUFFER_WRITING) begin
          if (!write_taken[half][ring_slot]) begin
            load_words[half]--;
            load_wait[half] = 0;
            if (load_words[half] == 0) begin
              int t;
              t = load_thread[half];
              thread_state[t] = READY;
              thread_pointer[t] = 0;
              thread_remaining[t] = actions_per_vector;
              thread_next_pick[t] = cycle + 1;
              load_state[half] = BUFFER_FREE;
              credit_arrivals.push_back(cycle + ROUND_TRIP_CYCLES + BEAT_CYCLES);
            end
          end else begin
            load_wait[half]++;
          end
        end

        if (unload_state[half] == UNLOAD_WAITING && unload_free_cycle[half] <= cycle)
          unload_state[half] = UNLOAD_FREE;
        if (unload_state[half] == UNLOAD_FREE) begin
          int t;
          t = find_thread(half, DONE);
          if (t >= 0) begin
            thread_state[t] = UNLOADING;
            unload_thread[half] = t;
            unload_words[half] = VECTOR_WORDS;
            unload_state[half] = UNLOAD_READING;
          end
        end
        if (unload_state[half] == UNLOAD_READING) begin
          if (!read_taken[half][ring_slot]) begin
            unload_words[half]--;
            unload_wait[half] = 0;
            if (unload_words[half] == 0) begin
              thread_state[unload_thread[half]] = FREE;
              unload_state[half] = UNLOAD_WAITING;
              unload_free_cycle[half] = cycle + ROUND_TRIP_CYCLES + BEAT_CYCLES;
              if (cycle >= WARMUP_CYCLES)
                vectors_out++;
            end
          end else begin
            unload_wait[half]++;
          end
        end
        read_taken[half][ring_slot] = 1'b0;
        write_taken[half][ring_slot] = 1'b0;
      end
    end
    rate = real'(actions) / real'(MEASURE_CYCLES);
  endtask

  initial begin
    real rate;
    int lengths [2];
    lengths[0] = 45;
    lengths[1] = 60;
    foreach (lengths[i]) begin
      run(lengths[i], 0, rate);
      $display("THROUGHPUT actions_per_vector %0d saturated actions_per_cycle %0.3f vectors_per_kcycle %0.1f",
               lengths[i], rate, 1000.0 * real'(vectors_out) / real'(MEASURE_CYCLES));
      run(lengths[i], 32, rate);
      $display("THROUGHPUT actions_per_vector %0d one_vector_per_32_cycles actions_per_cycle %0.3f",
               lengths[i], rate);
    end
    $finish;
  end

endmodule
