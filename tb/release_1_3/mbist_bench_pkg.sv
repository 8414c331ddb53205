// ==========================================================================
// mbist_bench_pkg.sv
// Memory faults and March C- reference of the MBIST bench
// ==========================================================================

package mbist_bench_pkg;

  localparam int WORDS       = 256;
  localparam int BITS        = 32;
  localparam int OPERATIONS  = 5120;
  localparam int PASS_LENGTH = 2560;
  localparam int TEST_EDGES  = 5124;
  localparam int NEVER       = 32'h3fff_ffff;

  // ==========================================================================
  // Faults
  // ==========================================================================

  // fault kinds
  typedef enum int {
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_NO_CELL,
    FAULT_OTHER_CELL,
    FAULT_TWO_CELLS,
    FAULT_INVERSION,
    FAULT_IDEMPOTENT,
    FAULT_OUTPUT_STUCK
  } fault_kind_t;

  // The cell at address and bit_index is the faulty one, or the victim of
  // the aggressor at partner and partner_bit. A decoder fault of address
  // reaches partner instead, on bit bit_index or on the whole word at -1.
  // value is the stuck or forced level, the level read from no cell, or the
  // wired function of two cells (0 AND, 1 OR). rising is the transition of
  // the aggressor or the one that a transition fault blocks.
  typedef struct {
    fault_kind_t kind;
    int          address;
    int          bit_index;
    logic        value;
    bit          rising;
    int          partner;
    int          partner_bit;
  } fault_t;

  typedef struct {
    int   count;
    int   first;
    int   second;
    logic level;
  } cells_t;

  function automatic fault_t make_fault(fault_kind_t kind, int address, int bit_index, logic value = 1'b0,
                                        bit rising = 1'b0, int partner = -1, int partner_bit = -1);
    fault_t fault;
    fault.kind        = kind;
    fault.address     = address;
    fault.bit_index   = bit_index;
    fault.value       = value;
    fault.rising      = rising;
    fault.partner     = partner;
    fault.partner_bit = partner_bit;
    return fault;
  endfunction

  function automatic string fault_text(fault_t fault);
    case (fault.kind)
      FAULT_STUCK:
        return $sformatf("cell %0d.%0d stuck at %b", fault.address, fault.bit_index, fault.value);
      FAULT_TRANSITION:
        return $sformatf("cell %0d.%0d no %s transition", fault.address, fault.bit_index,
                         fault.rising ? "up" : "down");
      FAULT_NO_CELL:
        return $sformatf("address %0d bit %0d reaches no cell, reads %b", fault.address, fault.bit_index,
                         fault.value);
      FAULT_OTHER_CELL:
        return $sformatf("address %0d bit %0d reaches the cell of %0d", fault.address, fault.bit_index,
                         fault.partner);
      FAULT_TWO_CELLS:
        return $sformatf("address %0d bit %0d reaches its cell and that of %0d, wired %s", fault.address,
                         fault.bit_index, fault.partner, fault.value ? "OR" : "AND");
      FAULT_INVERSION:
        return $sformatf("cell %0d.%0d inverted by %s of %0d.%0d", fault.address, fault.bit_index,
                         fault.rising ? "rise" : "fall", fault.partner, fault.partner_bit);
      FAULT_IDEMPOTENT:
        return $sformatf("cell %0d.%0d set to %b by %s of %0d.%0d", fault.address, fault.bit_index, fault.value,
                         fault.rising ? "rise" : "fall", fault.partner, fault.partner_bit);
      FAULT_OUTPUT_STUCK:
        return $sformatf("read data bit %0d stuck at %b", fault.bit_index, fault.value);
      default:
        return "unknown fault";
    endcase
  endfunction

  // ==========================================================================
  // Faulty memory
  // ==========================================================================

  // A write changes the cells bit by bit before any coupling acts, so a
  // victim in the written word keeps the coupled level, not the written one.
  class faulty_memory;

    logic [BITS-1:0] cells [WORDS];
    fault_t          faults [$];

    function new();
      power_up();
    endfunction

    function void power_up();
      foreach (cells[i])
        cells[i] = 'x;
      faults.delete();
    endfunction

    // faults taken out, cells kept
    function void repair();
      faults.delete();
    endfunction

    function void add(fault_t fault);
      faults.push_back(fault);
      if (fault.kind == FAULT_STUCK)
        cells[fault.address][fault.bit_index] = fault.value;
    endfunction

    function void add_all(const ref fault_t list [$]);
      foreach (list[i])
        add(list[i]);
    endfunction

    // decoder: the cells that one address reaches at one bit
    function automatic cells_t decode(int address, int bit_index);
      cells_t reached;
      reached.count  = 1;
      reached.first  = address;
      reached.second = -1;
      reached.level  = 1'b0;
      foreach (faults[n]) begin
        if (faults[n].address == address && (faults[n].bit_index < 0 || faults[n].bit_index == bit_index)) begin
          case (faults[n].kind)
            FAULT_NO_CELL: begin
              reached.count = 0;
              reached.level = faults[n].value;
            end
            FAULT_OTHER_CELL:
              reached.first = faults[n].partner;
            FAULT_TWO_CELLS: begin
              reached.count  = 2;
              reached.second = faults[n].partner;
              reached.level  = faults[n].value;
            end
            default: ;
          endcase
        end
      end
      return reached;
    endfunction

    // one cell bit, 1 on a transition
    function automatic bit write_cell(int row, int bit_index, logic value, output bit rising);
      logic previous;
      logic written;
      previous = cells[row][bit_index];
      written  = value;
      foreach (faults[n]) begin
        if (faults[n].address == row && faults[n].bit_index == bit_index) begin
          if (faults[n].kind == FAULT_STUCK)
            written = faults[n].value;
          else if (faults[n].kind == FAULT_TRANSITION && faults[n].rising && previous === 1'b0 && value === 1'b1)
            written = 1'b0;
          else if (faults[n].kind == FAULT_TRANSITION && !faults[n].rising && previous === 1'b1 && value === 1'b0)
            written = 1'b1;
        end
      end
      cells[row][bit_index] = written;
      rising = written === 1'b1;
      return !$isunknown({previous, written}) && previous != written;
    endfunction

    function automatic void couple(int row, int bit_index, bit rising);
      foreach (faults[n]) begin
        if (faults[n].partner == row && faults[n].partner_bit == bit_index && faults[n].rising == rising) begin
          if (faults[n].kind == FAULT_INVERSION)
            cells[faults[n].address][faults[n].bit_index] = ~cells[faults[n].address][faults[n].bit_index];
          else if (faults[n].kind == FAULT_IDEMPOTENT)
            cells[faults[n].address][faults[n].bit_index] = faults[n].value;
        end
      end
    endfunction

    function automatic void write(logic [7:0] address, logic [BITS-1:0] data, logic [BITS-1:0] mask);
      cells_t reached;
      int     rows [2];
      int     changed_row [$];
      int     changed_bit [$];
      bit     changed_rise [$];
      bit     rising;

      if ($isunknown(address))
        return;
      for (int i = 0; i < BITS; i++) begin
        reached = decode(int'(address), i);
        rows[0] = reached.first;
        rows[1] = reached.second;
        for (int r = 0; r < reached.count; r++) begin
          if (mask[i] === 1'b1) begin
            if (write_cell(rows[r], i, data[i], rising)) begin
              changed_row.push_back(rows[r]);
              changed_bit.push_back(i);
              changed_rise.push_back(rising);
            end
          end
          else if (mask[i] !== 1'b0)
            cells[rows[r]][i] = 1'bx;
        end
      end
      foreach (changed_row[n])
        couple(changed_row[n], changed_bit[n], changed_rise[n]);
    endfunction

    // cells as read, before the output stage
    function automatic logic [BITS-1:0] read(logic [7:0] address);
      cells_t          reached;
      logic [BITS-1:0] word;
      logic            first;
      logic            second;

      if ($isunknown(address))
        return 'x;
      for (int i = 0; i < BITS; i++) begin
        reached = decode(int'(address), i);
        if (reached.count == 0)
          word[i] = reached.level;
        else begin
          first = cells[reached.first][i];
          if (reached.count == 2) begin
            second  = cells[reached.second][i];
            word[i] = reached.level ? (first | second) : (first & second);
          end
          else
            word[i] = first;
        end
      end
      return word;
    endfunction

    // read data at port B
    function automatic logic [BITS-1:0] read_data(logic [7:0] address);
      logic [BITS-1:0] word;
      word = read(address);
      foreach (faults[n])
        if (faults[n].kind == FAULT_OUTPUT_STUCK)
          word[faults[n].bit_index] = faults[n].value;
      return word;
    endfunction

  endclass

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  typedef struct {
    bit              write;
    int              element;
    bit              background;
    int              address;
    logic [BITS-1:0] data;
  } operation_t;

  function automatic logic [BITS-1:0] background_word(bit background, int address, bit inverse);
    logic [BITS-1:0] word;
    if (!background)
      word = '0;
    else
      word = address % 2 == 1 ? 32'hAAAA_AAAA : 32'h5555_5555;
    return inverse ? ~word : word;
  endfunction

  // operation k of a test, from edge A + 3 + k
  function automatic operation_t march_operation(int k);
    operation_t operation;
    int         j;
    bit         inverse;

    operation.background = k >= PASS_LENGTH;
    j = k % PASS_LENGTH;
    if (j < 256) begin
      operation.element = 0;
      operation.address = j;
      operation.write   = 1'b1;
      inverse           = 1'b0;
    end
    else if (j < 768) begin
      operation.element = 1;
      operation.address = (j - 256) / 2;
      operation.write   = j % 2 == 1;
      inverse           = operation.write;
    end
    else if (j < 1280) begin
      operation.element = 2;
      operation.address = (j - 768) / 2;
      operation.write   = j % 2 == 1;
      inverse           = !operation.write;
    end
    else if (j < 1792) begin
      operation.element = 3;
      operation.address = 255 - (j - 1280) / 2;
      operation.write   = j % 2 == 1;
      inverse           = operation.write;
    end
    else if (j < 2304) begin
      operation.element = 4;
      operation.address = 255 - (j - 1792) / 2;
      operation.write   = j % 2 == 1;
      inverse           = !operation.write;
    end
    else begin
      operation.element = 5;
      operation.address = j - 2304;
      operation.write   = 1'b0;
      inverse           = 1'b0;
    end
    operation.data = background_word(operation.background, operation.address, inverse);
    return operation;
  endfunction

  // ==========================================================================
  // Reference result
  // ==========================================================================

  typedef struct {
    bit failed;
    int address;
    int element;
    bit background;
    int low_bit;
    bit multiple;
    int operation;
    int fails;
    bit unknown;
  } record_t;

  // first failing read of the first operations
  function automatic record_t march_reference(faulty_memory memory, int operations);
    record_t         record;
    operation_t      operation;
    logic [BITS-1:0] value;
    logic [BITS-1:0] difference;

    record = '{default: 0};
    for (int k = 0; k < operations && k < OPERATIONS; k++) begin
      operation = march_operation(k);
      if (operation.write)
        memory.write(8'(operation.address), operation.data, '1);
      else begin
        value      = memory.read_data(8'(operation.address));
        difference = value ^ operation.data;
        if ($isunknown(value))
          record.unknown = 1'b1;
        else if (difference != '0) begin
          record.fails++;
          if (!record.failed) begin
            record.failed     = 1'b1;
            record.address    = operation.address;
            record.element    = operation.element;
            record.background = operation.background;
            record.operation  = k;
            record.multiple   = $countones(difference) > 1;
            record.low_bit    = 0;
            while (!difference[record.low_bit])
              record.low_bit++;
          end
        end
      end
    end
    return record;
  endfunction

  // MBIST_FAIL_b of a record
  function automatic logic [31:0] fail_word(record_t record);
    logic [31:0] word;
    word = '0;
    if (record.failed) begin
      word[7:0]   = 8'(record.address);
      word[11:8]  = 4'(record.element);
      word[12]    = record.background;
      word[20:16] = 5'(record.low_bit);
      word[30]    = record.multiple;
      word[31]    = 1'b1;
    end
    return word;
  endfunction

endpackage
