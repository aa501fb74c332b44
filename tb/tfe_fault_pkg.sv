// Stuck cells that the testbench places in the SRAM macro models
package tfe_fault_pkg;
  typedef struct {
    string place;
    int row;
    int column;
    bit value;
  } fault_t;

  fault_t faults [$];
  int changes = 0;
  int taken [$];

  function automatic string plain_name(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        result = {result, name.substr(i, i)};
    return result;
  endfunction

  // A model's own stuck cells, found by the end of its instance name, which flattening only escapes
  function automatic void faults_of(string path, ref fault_t found [$]);
    string name;
    string tail;
    name = plain_name(path);
    found.delete();
    foreach (faults[i]) begin
      tail = {".", faults[i].place};
      if (name.len() > tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail) begin
        found.push_back(faults[i]);
        taken[i]++;
      end
    end
  endfunction

  function automatic void set_faults(fault_t list [$]);
    faults = list;
    taken.delete();
    foreach (list[i])
      taken.push_back(0);
    changes++;
  endfunction
endpackage
