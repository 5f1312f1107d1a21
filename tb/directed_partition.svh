  task automatic directed_partition();
  endtask
