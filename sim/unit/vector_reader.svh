// Reads a unit-vector file: '#' lines are skipped, every other line is one record of
// whitespace-separated decimal integers. Values go to one flat list, with each record's
// first index and length beside it.

task automatic read_vectors(input string path, ref longint values [$], ref int starts [$], ref int lengths [$]);
  int     fd;
  string  line;
  longint value;
  bit     negative;
  bit     in_number;
  int     first;
  byte    character;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    $display("TB FAIL: cannot open %s", path);
    $finish;
  end
  while ($fgets(line, fd) != 0) begin
    if (line.len() == 0 || line.getc(0) == "#") continue;
    first = values.size();
    in_number = 1'b0;
    negative = 1'b0;
    value = 0;
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line.getc(i) : " ";
      if (character >= "0" && character <= "9") begin
        value = value * 10 + longint'(character - "0");
        in_number = 1'b1;
      end else if (character == "-") begin
        negative = 1'b1;
      end else begin
        if (in_number) values.push_back(negative ? -value : value);
        in_number = 1'b0;
        negative = 1'b0;
        value = 0;
      end
    end
    if (values.size() > first) begin
      starts.push_back(first);
      lengths.push_back(values.size() - first);
    end
  end
  $fclose(fd);
endtask
