# OpenROAD session from Python


class Session:
    def __init__(self, design):
        self.design = design

    def tcl(self, command):
        # Raise Tcl errors here, since evalTclString returns them as results
        status = self.design.evalTclString(f"catch {{{command}}} ::flow_result")
        result = self.design.evalTclString("set ::flow_result")
        if status != "0":
            raise RuntimeError(result)
        return result

    def setting(self, name):
        return self.tcl(f"set ::{name}")
